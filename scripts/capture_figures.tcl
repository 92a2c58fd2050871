# Capture placement figures

source flow/common.tcl
source flow/settings/floorplan.tcl
source flow/settings/global_place.tcl
source flow/settings/cts.tcl
source flow/settings/route.tcl

set stage $::env(STAGE)
if {$stage ni {6_place 7_cts}} {
    error "STAGE must be 6_place or 7_cts, not $stage"
}
set figures [open $reports/capture_figures_$stage.txt w]

# Print a figure and keep it in the report
proc figure {name value} {
    global figures
    puts "Figure: $name $value"
    puts $figures "$name $value"
}

read_db $build/$stage.odb
read_views 0
if {$stage eq "7_cts"} {
    set ::clock_tree_built 1
}
read_constraints
if {$stage eq "7_cts"} {
    set_propagated_clock [all_clocks]
    set_routing_layers -signal $signal_layers -clock $clock_tree_layers
} else {
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Return the bounding box of two boxes
proc merge {box other} {
    if {$box eq ""} {
        return $other
    }
    lassign $box x1 y1 x2 y2
    lassign $other u1 v1 u2 v2
    list [expr {min($x1, $u1)}] [expr {min($y1, $v1)}] [expr {max($x2, $u2)}] [expr {max($y2, $v2)}]
}

# Find the areas from the macros
set capture_box {}
set working_box {}
set macro_top 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set macro_top [expr {max($macro_top, [$box yMax])}]
    if {[string match $capture_pattern [$inst getName]]} {
        set capture_box [merge $capture_box $corners]
    } elseif {[string match $memory_a_pattern [$inst getName]] || [string match $memory_b_pattern [$inst getName]]} {
        set working_box [merge $working_box $corners]
    }
}
if {$capture_box eq "" || $working_box eq ""} {
    error "capture or working-memory SRAMs not found"
}
set width_a [[[ord::get_db] findMaster $working_master] getWidth]
set areas [dict create \
    north_strip [list [$core xMin] $macro_top [$core xMax] [$core yMax]] \
    over_capture [list [lindex $capture_box 0] [lindex $capture_box 3] [lindex $capture_box 2] [$core yMax]] \
    north_centre [list [lindex $working_box 0] [lindex $working_box 3] [lindex $working_box 2] [$core yMax]] \
    butterfly_channel [list [expr {[lindex $working_box 0] + $width_a}] [lindex $working_box 1] [expr {[lindex $working_box 2] - $width_a}] [lindex $working_box 3]]]
dict for {name box} $areas {
    figure area_$name [lmap value $box {format %.1f [expr {double($value) / $dbu}]}]
}

# Return whether a point lies in a box
proc inside {x y box} {
    lassign $box x1 y1 x2 y2
    expr {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2}
}

# Measure cell density in 10 um bins over the rows
set bin [expr {10 * $dbu}]
array set row_area {}
array set cell_area {}
foreach row [$block getRows] {
    set box [$row getBBox]
    for {set x [$box xMin]} {$x < [$box xMax]} {set x [expr {($x / $bin + 1) * $bin}]} {
        set end [expr {min([$box xMax], ($x / $bin + 1) * $bin)}]
        set key [expr {$x / $bin}],[expr {[$box yMin] / $bin}]
        set row_area($key) [expr {[info exists row_area($key)] ? $row_area($key) : 0.0}]
        set row_area($key) [expr {$row_area($key) + double($end - $x) * ([$box yMax] - [$box yMin])}]
    }
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    set key [expr {(([$box xMin] + [$box xMax]) / 2) / $bin}],[expr {(([$box yMin] + [$box yMax]) / 2) / $bin}]
    set cell_area($key) [expr {([info exists cell_area($key)] ? $cell_area($key) : 0.0) + double([$master getWidth]) * [$master getHeight]}]
}
dict for {name box} $areas {
    set used 0.0
    set free 0.0
    set peak 0.0
    foreach key [array names row_area] {
        lassign [split $key ,] i j
        if {![inside [expr {$i * $bin + $bin / 2}] [expr {$j * $bin + $bin / 2}] $box]} continue
        set cells [expr {[info exists cell_area($key)] ? $cell_area($key) : 0.0}]
        set used [expr {$used + $cells}]
        set free [expr {$free + $row_area($key)}]
        if {$row_area($key) >= 0.5 * $bin * $bin} {
            set peak [expr {max($peak, $cells / $row_area($key))}]
        }
    }
    figure density_$name [format "%.3f peak %.3f" [expr {$free > 0 ? $used / $free : 0}] $peak]
}

# Name the unit of every cell, from its own name or else from the nearest named cell
set units {capture derotator fft tone_store tone sequencer summary regs ahb_port}
set queue {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach unit $units {
        if {[string match $unit.* $name]} {
            set unit_of($inst) $unit
            lappend queue $inst
            break
        }
    }
}
set position 0
while {$position < [llength $queue]} {
    set inst [lindex $queue $position]
    incr position
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 16} continue
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {![info exists unit_of($neighbour)]} {
                set unit_of($neighbour) $unit_of($inst)
                lappend queue $neighbour
            }
        }
    }
}

# Count the nets from capture and the derotator to each unit, and where their pins lie
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set own 0
    set others {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![info exists unit_of($inst)]} continue
        set unit $unit_of($inst)
        if {$unit in {capture derotator}} {
            incr own
        } else {
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                lassign [$inst getLocation] x y
            }
            lappend others $unit $x $y
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend others port [$box xMin] [$box yMin]
    }
    if {!$own || ![llength $others]} continue
    set counted {}
    foreach {unit x y} $others {
        if {$unit ni $counted} {
            incr nets($unit)
            lappend counted $unit
        }
        incr pins($unit)
        set sum_x($unit) [expr {([info exists sum_x($unit)] ? $sum_x($unit) : 0) + $x}]
        set sum_y($unit) [expr {([info exists sum_y($unit)] ? $sum_y($unit) : 0) + $y}]
    }
}
foreach unit [lsort [array names nets]] {
    figure links_$unit [format "%d nets, %d pins, mean pin at (%.0f, %.0f)" $nets($unit) $pins($unit) \
        [expr {$sum_x($unit) / $pins($unit) / $dbu}] [expr {$sum_y($unit) / $pins($unit) / $dbu}]]
}

# Locate capture and the derotator
foreach unit {capture derotator} {
    set count 0
    set x 0.0
    set y 0.0
    set over 0
    foreach inst [array names unit_of] {
        if {$unit_of($inst) ne $unit || [[$inst getMaster] isBlock]} continue
        lassign [$inst getLocation] u v
        incr count
        set x [expr {$x + $u}]
        set y [expr {$y + $v}]
        if {[inside $u $v [dict get $areas over_capture]]} {
            incr over
        }
    }
    figure cells_$unit [format "%d cells, mean at (%.0f, %.0f), %.0f%% over the capture bay" $count \
        [expr {$x / $count / $dbu}] [expr {$y / $count / $dbu}] [expr {100.0 * $over / $count}]]
}

# Find the capture SRAM nets
set sram_nets {}
foreach inst [$block getInsts] {
    if {![string match $capture_pattern [$inst getName]] || ![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] eq "clk"} continue
        if {[lsearch -exact $sram_nets $net] < 0} {
            lappend sram_nets $net
        }
    }
}

# Sum their half-perimeters
set total 0
foreach net $sram_nets {
    set x1 {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            lassign [[$iterm getInst] getLocation] x y
        }
        if {$x1 eq ""} {
            lassign [list $x $y $x $y] x1 y1 x2 y2
        }
        set x1 [expr {min($x1, $x)}]
        set y1 [expr {min($y1, $y)}]
        set x2 [expr {max($x2, $x)}]
        set y2 [expr {max($y2, $y)}]
    }
    if {$x1 ne ""} {
        set total [expr {$total + ($x2 - $x1) + ($y2 - $y1)}]
    }
}
figure sram_nets [llength $sram_nets]
figure sram_hpwl_um [format %.0f [expr {double($total) / $dbu}]]

# Return the worst setup slack at SS of the capture ports, in and out
proc capture_slack {} {
    set worst {}
    foreach path [concat [find_timing_paths -from [get_ports cap_*] -path_delay max -corner SS] \
        [find_timing_paths -to [get_ports cap_ready] -path_delay max -corner SS]] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        error "no timed path from the capture ports"
    }
    format %.1f $worst
}

# Return the worst setup slack at SS into and out of the capture SRAMs
proc sram_slack {} {
    set rams [get_cells -quiet capture.*.ram]
    if {![llength $rams]} {
        error "no capture SRAM found for timing"
    }
    set worst {}
    foreach path [concat [find_timing_paths -from $rams -path_delay max -corner SS -group_path_count 1000] \
        [find_timing_paths -to $rams -path_delay max -corner SS -group_path_count 1000]] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    format %.1f $worst
}

estimate_parasitics -placement
figure capture_slack_placement_ps [capture_slack]
figure sram_slack_placement_ps [sram_slack]
report_checks -from [get_ports cap_*] -path_delay max -corner SS -format full_clock_expanded > $reports/capture_port_$stage.txt

# Route globally with the router's settings, keeping an overflow to count it
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
set congestion $reports/capture_congestion_$stage.rpt
file delete $congestion
global_route -allow_congestion -congestion_report_file $congestion

# Sum the routed length of the capture SRAM nets
set lengths $reports/capture_sram_lengths_$stage.txt
report_wire_length -net [lmap net $sram_nets {$net getName}] -global_route -file $lengths
set total 0.0
set channel [open $lengths]
foreach line [split [read $channel] \n] {
    if {[regexp {^grt:\s+(\S+)\s+([0-9.]+)} $line -> name length] && [$block findNet $name] ne "NULL"} {
        set total [expr {$total + $length}]
    }
}
close $channel
figure sram_route_um [format %.0f $total]

# Count full and overflowing gcell edges in each area
dict for {name box} $areas {
    set full($name) 0
    set overflow($name) 0
}
set total_over 0
if {[file exists $congestion]} {
    set channel [open $congestion]
    set capacity {}
    foreach line [split [read $channel] \n] {
        regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage
        if {[regexp {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $line -> x1 y1 x2 y2]} {
            set x [expr {($x1 + $x2) / 2 * $dbu}]
            set y [expr {($y1 + $y2) / 2 * $dbu}]
            set excess [expr {max(0, $usage - $capacity)}]
            incr total_over $excess
            dict for {name area} $areas {
                if {[inside $x $y $area]} {
                    incr full($name)
                    incr overflow($name) $excess
                }
            }
        }
    }
    close $channel
}
figure overflow_total $total_over
dict for {name box} $areas {
    figure congestion_$name "$full($name) full edges, overflow $overflow($name)"
}

estimate_parasitics -global_routing
figure capture_slack_global_route_ps [capture_slack]
figure sram_slack_global_route_ps [sram_slack]
report_checks -from [get_ports cap_*] -path_delay max -corner SS -format full_clock_expanded >> $reports/capture_port_$stage.txt
close $figures

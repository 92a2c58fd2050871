# Power grid

source flow/common.tcl
source flow/settings/floorplan.tcl
source flow/settings/pdn.tcl
read_variant_settings

read_db $build/1_floorplan.odb

connect_supplies

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set wires [dict create]
foreach name {VDD VSS} {
    set net [$block findNet $name]
    $net setSpecial
    dict set wires $name [odb::dbSWire_create $net ROUTED]
}

# Draw a supply strap, clipped to the core and the overhang that lets it reach the outer rails
proc draw {net layer x1 y1 x2 y2} {
    global wires dbu core_left core_bottom core_right core_top strap_overhang
    set x1 [expr {max($x1, $core_left - $strap_overhang)}]
    set y1 [expr {max($y1, $core_bottom - $strap_overhang)}]
    set x2 [expr {min($x2, $core_right + $strap_overhang)}]
    set y2 [expr {min($y2, $core_top + $strap_overhang)}]
    if {$x2 <= $x1 || $y2 <= $y1} return
    odb::dbSBox_create [dict get $wires $net] [[ord::get_db_tech] findLayer $layer] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}] STRIPE
}

# Find the pin channel between the two columns of a macro group, as {left bottom right top}
proc channel_of {master patterns} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set left {}
    set right {}
    set bottom {}
    set top {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        set member 0
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                set member 1
            }
        }
        if {!$member} continue
        set box [$inst getBBox]
        if {[$inst getOrient] eq "MY"} {
            lappend left [expr {double([$box xMax]) / $dbu}]
        } else {
            lappend right [expr {double([$box xMin]) / $dbu}]
        }
        lappend bottom [expr {double([$box yMin]) / $dbu}]
        lappend top [expr {double([$box yMax]) / $dbu}]
    }
    list [tcl::mathfunc::max {*}$left] [tcl::mathfunc::min {*}$bottom] [tcl::mathfunc::min {*}$right] [tcl::mathfunc::max {*}$top]
}

# Each channel as {left bottom right top factors}, where factors gives, for each strap layer,
# how many strap pairs share one that crosses the channel
set channels [list \
    [concat [channel_of $working_master [list $memory_a_pattern $memory_b_pattern]] [list $butterfly_channel_factors]] \
    [concat [channel_of $working_master $store_pattern] [list $store_channel_factors]]]
foreach channel $channels {
    puts [format "Grid: channel %.2f-%.2f um, up to %.2f um, one strap pair in %s crossing it" \
        [lindex $channel 0] [lindex $channel 2] [lindex $channel 3] [lindex $channel 4]]
}

# Find the macro pin edges, which vertical straps keep clear of
set pin_edges {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend pin_edges [expr {double([$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]) / $dbu}]
}

# Return the first track at or above a coordinate of a layer
proc on_track {layer direction position} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set tracks [expr {$direction eq "vertical" ? [$grid getGridX] : [$grid getGridY]}]
    set origin [lindex $tracks 0]
    set step [expr {[lindex $tracks 1] - $origin}]
    set units [expr {round($position * $dbu)}]
    expr {double($origin + $step * int(ceil(double($units - $origin) / $step))) / $dbu}
}

# Draw the straps of one layer, a VDD and a VSS strap in each pitch. Over a pin channel only
# one pair in the channel's factor for the layer crosses; the others stop at the top of its
# macros (vertical straps) or at its sides (horizontal ones).
proc draw_straps {layer direction width pitch} {
    global core_left core_bottom core_right core_top channels pin_edges
    if {$direction eq "vertical"} {
        set start $core_left
        set end $core_right
    } else {
        set start $core_bottom
        set end $core_top
    }
    set step [expr {$pitch / 2}]
    for {set index 0} {$start + ($index + 0.5) * $step < $end} {incr index} {
        set net [expr {$index % 2 ? "VSS" : "VDD"}]
        set center [on_track $layer $direction [expr {$start + ($index + 0.5) * $step}]]
        set low [expr {$center - $width / 2}]
        set high [expr {$center + $width / 2}]
        if {$direction eq "vertical"} {
            set clear 1
            foreach edge $pin_edges {
                if {abs($center - $edge) < $width / 2 + 0.5} {
                    set clear 0
                }
            }
            if {!$clear} continue
            set from $core_bottom
            foreach channel $channels {
                lassign $channel left bottom right top factors
                set crossing [expr {($index / 2) % [dict get $factors $layer] == 0}]
                if {!$crossing && $center > $left && $center < $right} {
                    set from $top
                }
            }
            draw $net $layer $low $from $high $core_top
        } else {
            set from $core_left
            foreach channel [lsort -real -index 0 $channels] {
                lassign $channel left bottom right top factors
                set crossing [expr {($index / 2) % [dict get $factors $layer] == 0}]
                if {!$crossing && $center < $top} {
                    draw $net $layer $from $low $left $high
                    set from $right
                }
            }
            draw $net $layer $from $low $core_right $high
        }
    }
}

# Straps from M5 to M7
draw_straps M5 vertical {*}$m5_strap
draw_straps M6 horizontal {*}$m6_strap
draw_straps M7 vertical {*}$m7_strap

# M8 across the core, VDD and VSS alternating
for {set index 0} {$core_bottom + ($index + 0.5) * $m8_pitch / 2 < $core_top} {incr index} {
    set center [on_track M8 horizontal [expr {$core_bottom + ($index + 0.5) * $m8_pitch / 2}]]
    set net [expr {$index % 2 ? "VSS" : "VDD"}]
    draw $net M8 $core_left [expr {$center - $m8_width / 2}] $core_right [expr {$center + $m8_width / 2}]
}

# M9 under each bump, in segments of the bump's own net, and the feed points on them that
# sign-off takes as the bump's sources
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set sources [dict create VDD {} VSS {}]
for {set column 0} {$bump_offset + $column * $bump_pitch < $die_width} {incr column} {
    for {set row 0} {$bump_offset + $row * $bump_pitch < $die_height} {incr row} {
        set x [expr {$bump_offset + $column * $bump_pitch}]
        set y [expr {$bump_offset + $row * $bump_pitch}]
        set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
        for {set strap 0} {$strap < $m9_count} {incr strap} {
            set center [on_track M9 vertical [expr {$x + ($strap - ($m9_count - 1) / 2.0) * $m9_pitch}]]
            draw $net M9 [expr {$center - $m9_width / 2}] [expr {$y - ($bump_pitch - $m9_gap) / 2}] \
                [expr {$center + $m9_width / 2}] [expr {$y + ($bump_pitch - $m9_gap) / 2}]
            foreach offset [list [expr {-$bump_footprint / 4}] [expr {$bump_footprint / 4}]] {
                dict lappend sources $net [format {["M9", %.3f, %.3f]} $center [expr {$y + $offset}]]
            }
        }
    }
}
set channel [open $reports/power_sources.toml w]
puts $channel "# generated by flow/pdn.tcl from the bump map, do not edit"
puts $channel "\[power\]"
dict for {net points} $sources {
    puts $channel "sources.$net = \[[join $points {, }]\]"
}
close $channel

# Rails under the rows, then vias wherever straps of one net cross
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name rails -voltage_domains CORE
add_pdn_stripe -grid rails -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid rails -layer M2 -width 0.018 -followpins
add_pdn_connect -grid rails -layers {M1 M2}
define_pdn_grid -name straps -existing
add_pdn_connect -grid straps -layers {M2 M5}
add_pdn_connect -grid straps -layers {M5 M6}
add_pdn_connect -grid straps -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid straps -layers {M7 M8}
add_pdn_connect -grid straps -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch
define_pdn_grid -name sram_pins -macro -default -orient {R0 MY MX R180}
add_pdn_connect -grid sram_pins -layers {M4 M5}
pdngen

check_supplies 0
save_stage 2_pdn

# Shared steps of the layout stages

source flow/platform.tcl

set design $::env(DESIGN)
set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports

# Read a derivative's settings file after the stage's own settings, so that its numbers win
proc read_variant_settings {} {
    if {[info exists ::env(VARIANT_SETTINGS)] && $::env(VARIANT_SETTINGS) ne ""} {
        uplevel #0 [list source $::env(VARIANT_SETTINGS)]
    }
}

# Read the layout views and the three corners, SS first for setup
proc read_views {{with_lef 1}} {
    global tech_lef cell_lefs macro_lefs macro_libs
    if {$with_lef} {
        read_lef $tech_lef
        foreach lef [concat $cell_lefs $macro_lefs] {
            read_lef $lef
        }
    }
    define_corners SS TT FF
    foreach corner {SS TT FF} {
        foreach file [concat [corner_libs $corner] $macro_libs] {
            read_liberty -corner $corner $file
        }
    }
}

# Read the constraints, the wire values and the cells that repair leaves alone
proc read_constraints {} {
    global rc_file dont_use_cells reports
    tee -quiet -file $reports/constraints.log {
        eval {
            read_sdc constraints/func.sdc
            read_sdc constraints/scan.sdc
        }
    }
    source $rc_file
    set_dont_use $dont_use_cells
}

# The port budgets count from a reference register near the mean clock arrival. The flow's
# constraints pick it when they are read, before any parasitics, and over the three corners at
# once, where sign-off picks the register nearest the mean of one corner on extracted wires. The
# two arrivals can differ by several picoseconds. Once the stage has its parasitics, this adds
# each budget again against the register nearest the mean of the corner that binds it, given as
# {min CORNER max CORNER}, so that the repairs meet the stricter of the two references.
proc add_corner_port_references {corners} {
    global reports
    set budgets $reports/port_budgets.sdc
    write_sdc $budgets
    set channel [open $budgets]
    set lines [split [read $channel] \n]
    close $channel
    set picked {}
    set added {}
    foreach line $lines {
        if {![regexp {^set_(input|output)_delay (-?[\d.]+) -clock \[get_clocks \{(\w+)\}\] (-min |-max )?-add_delay -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} \
                 $line -> side value clock bound reference ports]} {
            if {[regexp {^set_(input|output)_delay .*-reference_pin} $line]} {
                error "cannot read the port budget '$line'"
            }
            continue
        }
        set bounds [expr {$bound eq "" ? {min max} : [string range $bound 1 3]}]
        foreach bound $bounds {
            if {![dict exists $corners $bound]} continue
            set corner [dict get $corners $bound]
            if {![dict exists $picked $clock $corner]} {
                dict set picked $clock $corner [corner_reference_pin $clock $corner]
            }
            set pin [dict get $picked $clock $corner]
            if {$pin eq $reference} continue
            lappend added [list set_${side}_delay $value -clock $clock -$bound -add_delay -reference_pin $pin $ports]
        }
    }
    set channel [open $reports/port_references.sdc w]
    foreach command $added {
        lassign $command name value - clock bound - - pin ports
        puts $channel "$name $value -clock \[get_clocks {$clock}\] $bound -add_delay -reference_pin \[get_pins {$pin}\] $ports"
    }
    close $channel
    read_sdc $reports/port_references.sdc
    foreach command [lsort -unique [lmap command $added {lrange $command 3 7}]] {
        lassign $command clock bound - - pin
        puts "Port budgets: $bound delays of $clock also count from $pin"
    }
    puts "Port budgets: [llength $added] added against the corners' own reference registers"
}

# The register whose clock arrival at the corner is nearest that corner's mean, as sign-off
# takes it with the corner alone, ties going to the first name
proc corner_reference_pin {clock corner} {
    set found [::clock_arrival::sinks $clock]
    if {![dict exists $found $corner]} {
        error "no clock arrival of $clock at corner $corner"
    }
    set pins [dict get $found $corner]
    set mean [::clock_arrival::mean $pins]
    set ranked [lmap {pin time} $pins {list [expr {abs($time - $mean)}] [get_full_name $pin]}]
    return [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 1]
}

# Stop on a constraint that names nothing
proc check_constraints {} {
    global reports
    set log [read [set channel [open $reports/constraints.log]]]
    close $channel
    set unmatched [regexp -all -line {^.*(not found|names nothing).*$} $log]
    if {$unmatched} {
        error "$unmatched constraints match no object, see $reports/constraints.log"
    }
}

# Stop on an endpoint without a clock or delay. The synchronizers of rst_n are bounded by
# set_max_delay alone, and SI pins stay open until the chains are stitched. A spare flop's clock
# is tied low, so its clock pin passes when one of the spare tie cells drives it.
proc check_endpoints {} {
    global reports spare_prefix spare_tie_high spare_tie_low
    tee -quiet -file $reports/check_setup.txt {
        check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
    }
    set bounded [lmap pin [get_fanout -from [get_ports rst_n] -endpoints_only] {get_full_name $pin}]
    set block [ord::get_db_block]
    set found {}
    set channel [open $reports/check_setup.txt]
    foreach line [split [read $channel] \n] {
        set word [string trim $line]
        if {$word eq "" || [string match {\[*} $word] ||
            [regexp {^Warning: There (is|are) \d+ (unconstrained endpoint|unclocked register/latch pin)} $word]} continue
        if {$word in $bounded} continue
        set iterm [$block findITerm $word]
        if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} continue
        if {$iterm ne "NULL" && [info exists spare_prefix] && [string match ${spare_prefix}* $word]} {
            set driver [[$iterm getNet] getFirstOutput]
            if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] in [list $spare_tie_high $spare_tie_low]} continue
        }
        lappend found $word
    }
    close $channel
    if {[llength $found]} {
        puts [join [lrange $found 0 19] \n]
        error "check_setup found [llength $found] problems, see $reports/check_setup.txt"
    }
}

# Stop on a supply net in several pieces, or a supply pin on no net. The bumps feed the grid
# from outside, so the nets have no ports of their own.
proc check_supplies {{placed 1}} {
    global reports
    foreach net {VDD VSS} {
        set options [list -net $net -dont_require_terminals -error_file $reports/grid_$net.rpt]
        if {!$placed} {
            lappend options -floorplanning
        }
        if {[catch {check_power_grid {*}$options} message]} {
            error "supply $net is not connected: $message"
        }
    }
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                error "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
            }
        }
    }
}

# Stop on a macro that is unplaced, off the grid, outside the core or overlapping another
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            error "macro $name is not fixed"
        }
        set box [$inst getBBox]
        foreach value [list [$box xMin] [$box yMin]] {
            if {$value % $grid} {
                error "macro $name is off the manufacturing grid"
            }
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "macro $name lies outside the core"
        }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
                [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
                error "macros $name and $other overlap"
            }
        }
        lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# Connect the supply pins of every cell, new ones too
proc connect_supplies {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    global_connect
}

# Write the database and a DEF of a finished stage
proc save_stage {name} {
    global build
    write_db $build/$name.odb
    write_def $build/$name.def
}

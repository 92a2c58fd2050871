# Clock insertion delay and skew

# Return a setting from the environment, or its default
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc stop {message} {
    puts "clock_tree_check: FAIL: $message"
    exit 1
}

set layout [setting LAYOUT ""]
set sdc [setting SDC constraints/func.sdc]
set clock_name [setting CLOCK clk]
set insertion_limit [setting INSERTION_LIMIT 350]
set skew_limit [setting SKEW_LIMIT 80]
set macro_pattern [setting MACRO_PATTERN fakeram7_*]
set spare_prefix [setting SPARE_PREFIX spare_]
# Slew bar at the SRAM clock pins, at its corner (design review, finding 10)
set sram_slew_limit [setting SRAM_SLEW_LIMIT 60]
set sram_slew_corner [setting SRAM_SLEW_CORNER TT]
set corners {SS TT FF}

if {$layout eq "" || ![file isfile $layout]} {
    stop "LAYOUT must name a DEF or an OpenROAD database, not '$layout'"
}
if {![file isfile $sdc]} {
    stop "constraints $sdc not found"
}
source flow/platform.tcl

# Read the layout and every corner
puts "clock_tree_check: reading $layout"
if {[file extension $layout] eq ".odb"} {
    read_db $layout
} else {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    read_def $layout
}
define_corners {*}$corners
foreach corner $corners {
    foreach file [concat [corner_libs $corner] $macro_libs] {
        read_liberty -corner $corner $file
    }
}
set_cmd_units -time ps

# Propagate the clocks of the functional constraints. The insertion and skew limits are nominal
# figures, so the on-chip variation derate is taken off.
read_sdc $sdc
unset_timing_derate
set_propagated_clock [all_clocks]
if {[llength [get_clocks -quiet $clock_name]] != 1} {
    stop "the constraints define no clock $clock_name"
}

# Read the parasitics of each corner, or estimate them from placement
set estimated 0
foreach corner $corners {
    set spef [setting SPEF_$corner [setting SPEF ""]]
    if {$spef eq ""} {
        set estimated 1
        continue
    }
    if {![file isfile $spef]} {
        stop "parasitics $spef not found"
    }
    puts "clock_tree_check: $corner parasitics from $spef"
    read_spef -corner $corner $spef
}
if {$estimated} {
    puts "clock_tree_check: no SPEF for every corner, so wires are estimated from placement"
    source $rc_file
    source flow/settings/cts.tcl
    if {[info exists ::env(VARIANT_SETTINGS)] && $::env(VARIANT_SETTINGS) ne ""} {
        source $::env(VARIANT_SETTINGS)
    }
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
}

# Collect the sinks: every register clock pin and every SRAM clock pin on the clock
set sinks [all_registers -clock $clock_name -edge_triggered -clock_pins]
foreach sink $sinks {
    set sink_names([get_full_name $sink]) 1
}
set macro_pins {}
foreach macro [get_cells -quiet -filter "ref_name =~ $macro_pattern" *] {
    set pin [get_pins -quiet -of_objects $macro -filter "direction == input && is_clock"]
    if {[llength $pin] != 1} {
        stop "[get_full_name $macro] has [llength $pin] clock pins"
    }
    if {![info exists sink_names([get_full_name $pin])]} {
        stop "[get_full_name $pin] is not clocked by $clock_name"
    }
    lappend macro_pins [get_full_name $pin]
}
# Stop on a spare flop in the tree, since each must have its clock tied
set spare_sinks {}
foreach sink $sinks {
    if {[string match ${spare_prefix}* [get_full_name $sink]]} {
        lappend spare_sinks [get_full_name $sink]
    }
}
if {[llength $spare_sinks]} {
    stop "[llength $spare_sinks] spare flops are clocked by $clock_name, such as [lrange $spare_sinks 0 2]"
}
set spare_flops [llength [lsearch -all -glob [lmap cell [all_registers -edge_triggered -cells] {get_full_name $cell}] ${spare_prefix}*]]
puts "clock_tree_check: $spare_flops spare flops (${spare_prefix}*) lie outside the tree"
set register_count [expr {[llength $sinks] - [llength $macro_pins]}]
puts "clock_tree_check: $clock_name reaches $register_count register clock pins and [llength $macro_pins] SRAM clock pins"
if {$register_count == 0} {
    stop "no register is clocked by $clock_name"
}

# Return the arrival of the clock's rising edge at a pin as {early late} in ps
proc arrival {pin corner} {
    global clock_name
    tee -quiet -variable text [list report_arrival -scene $corner -digits 3 $pin]
    foreach line [split $text \n] {
        if {[regexp "^\\($clock_name \\^\\) r (\[0-9.-\]+):(\[0-9.-\]+) " $line -> early late]} {
            return [list $early $late]
        }
    }
    stop "no rising $clock_name arrival at [get_full_name $pin] in $corner: [string trim $text]"
}

# Return the worst transition at a pin in a corner, in ps
proc worst_slew {pin corner} {
    tee -quiet -variable text [list report_slews -scene $corner -digits 3 $pin]
    set pattern {^(\S+) \^ ([0-9.]+):([0-9.]+) v ([0-9.]+):([0-9.]+)$}
    foreach line [split $text \n] {
        if {[regexp $pattern [string trim $line] -> name rise_min rise_max fall_min fall_max]} {
            return [expr {max($rise_max, $fall_max)}]
        }
    }
    stop "no transition at [get_full_name $pin] in $corner: [string trim $text]"
}

# Measure each corner
set missed {}
set slow_pins {}
puts [format "clock_tree_check: %-6s %10s %10s %10s %12s %12s  %s" corner earliest latest skew "SRAM early" "SRAM late" result]
foreach corner $corners {
    set earliest {}
    set latest {}
    set sram_early {}
    set sram_late {}
    puts "clock_tree_check: $corner: measuring [llength $sinks] sinks"
    foreach sink $sinks {
        set name [get_full_name $sink]
        lassign [arrival $sink $corner] early late
        if {$earliest eq "" || $early < [lindex $earliest 0]} {
            set earliest [list $early $name]
        }
        if {$latest eq "" || $late > [lindex $latest 0]} {
            set latest [list $late $name]
        }
        if {$name in $macro_pins} {
            if {$sram_early eq "" || $early < $sram_early} {
                set sram_early $early
            }
            if {$sram_late eq "" || $late > $sram_late} {
                set sram_late $late
            }
        }
    }
    set insertion [lindex $latest 0]
    set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
    set result ok
    if {$insertion > $insertion_limit || $skew > $skew_limit} {
        set result FAIL
        lappend missed $corner
    }
    if {$sram_early eq ""} {
        set sram_range {- -}
    } else {
        set sram_range [list [format %.1f $sram_early] [format %.1f $sram_late]]
    }
    puts [format "clock_tree_check: %-6s %10.1f %10.1f %10.1f %12s %12s  %s" $corner [lindex $earliest 0] \
        $insertion $skew {*}$sram_range $result]
    puts "clock_tree_check: $corner: earliest at [lindex $earliest 1], latest at [lindex $latest 1]"
    set worst {}
    foreach pin $macro_pins {
        set slew [worst_slew [get_pins $pin] $corner]
        if {$worst eq "" || $slew > [lindex $worst 0]} {
            set worst [list $slew $pin]
        }
        if {$corner eq $sram_slew_corner && $slew > $sram_slew_limit} {
            lappend slow_pins [format "%s %.1f ps" $pin $slew]
        }
    }
    if {$worst ne ""} {
        puts [format "clock_tree_check: %s: worst SRAM clock pin slew %.1f ps at %s" $corner {*}$worst]
    }
    if {$insertion > $insertion_limit} {
        puts [format "clock_tree_check: %s: insertion delay %.1f ps is over the limit of %s ps" $corner $insertion $insertion_limit]
    }
    if {$skew > $skew_limit} {
        puts [format "clock_tree_check: %s: skew %.1f ps is over the limit of %s ps" $corner $skew $skew_limit]
    }
}

foreach pin $slow_pins {
    puts "clock_tree_check: $sram_slew_corner: SRAM clock pin slew over $sram_slew_limit ps: $pin"
}
if {[llength $missed]} {
    stop "$clock_name misses its insertion or skew limit at [join $missed {, }]"
}
if {[llength $slow_pins]} {
    stop "[llength $slow_pins] SRAM clock pins have a slew over $sram_slew_limit ps at $sram_slew_corner"
}
puts "clock_tree_check: PASS, insertion at most $insertion_limit ps and skew at most $skew_limit ps at every corner,\
    SRAM clock pin slew at most $sram_slew_limit ps at $sram_slew_corner"

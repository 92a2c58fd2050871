# Floorplan and scan check

set failures 0

# Print a result line and count a failure
proc result {name passed detail} {
    global failures
    if {$passed} {
        puts "check: $name: ok ($detail)"
    } else {
        puts "check: $name: FAIL ($detail)"
        incr failures
    }
}

proc microns {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# Return the die edge that a port lies on
proc port_side {bterm} {
    set die [[ord::get_db_block] getDieArea]
    set box [$bterm getBBox]
    set gaps [dict create \
        west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
        south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
    lindex [lsort -stride 2 -index 1 -integer $gaps] 0
}

# Return the loads of a net as {pin name} pairs, looking through buffers and inverters; a
# port's name stands alone
proc loads_through_buffers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend found {*}[loads_through_buffers $output]
            }
        } else {
            lappend found [list [[$iterm getMTerm] getName] $inst]
        }
    }
    foreach bterm [$net getBTerms] {
        lappend found [list [$bterm getName] ""]
    }
    return $found
}

# Return the port that clocks a pin, through clock gates and buffers, remembering each net
proc clock_port {iterm} {
    global clock_ports
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return ""
    }
    set name [$net getName]
    if {[info exists clock_ports($name)]} {
        return $clock_ports($name)
    }
    set port ""
    foreach bterm [$net getBTerms] {
        set port [$bterm getName]
    }
    if {$port eq ""} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set port [clock_port $input]
    }
    set clock_ports($name) $port
    return $port
}

proc run_checks {} {
    source flow/platform.tcl
    source flow/settings/floorplan.tcl
    source flow/settings/global_place.tcl
    source flow/settings/scan.tcl
    if {[info exists ::env(VARIANT_SETTINGS)] && $::env(VARIANT_SETTINGS) ne ""} {
        source $::env(VARIANT_SETTINGS)
    }

    puts "check: reading $::env(DEF)"
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    read_def $::env(DEF)
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set core [$block getCoreArea]

    # Outline and utilization
    set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
    set used 0.0
    set macros {}
    set cells {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[$master isBlock]} {
            lappend macros $inst
        } elseif {[$inst isPlaced]} {
            lappend cells $inst
        }
    }
    set measured [expr {$used / $core_area}]
    result "utilization setting" [expr {$utilization == 0.52 && $aspect_ratio == 1.5}] \
        "core sized at [expr {100 * $utilization}]% and $aspect_ratio wide to tall"
    result "utilization" [expr {$measured >= 0.50 && $measured <= 0.60}] \
        [format "%.1f%% of the core, 50 to 60%% allowed after buffering" [expr {100 * $measured}]]
    set aspect [expr {double([$die dx]) / [$die dy]}]
    result "aspect ratio" [expr {$aspect >= 1.4 && $aspect <= 1.6}] [format "%.2f, 1.4 to 1.6 allowed" $aspect]

    # Macros: counts, upright orientation, and pins facing a channel of the planned width
    set counts [dict create]
    set edges {}
    foreach inst $macros {
        dict incr counts [[$inst getMaster] getName]
        set box [$inst getBBox]
        set orient [$inst getOrient]
        set allowed {R0 MY}
        if {$capture_pins_north && [[$inst getMaster] getName] eq $capture_master} {
            set allowed {MX R180}
        }
        if {$orient ni $allowed} {
            result "macro orientation" 0 "[$inst getName] is $orient, only $allowed keep the SRAM upright with its pins where planned"
            continue
        }
        set side [expr {$orient in {MY R180} ? "east" : "west"}]
        set pin_x [expr {$side eq "east" ? [$box xMax] : [$box xMin]}]
        lappend edges [list [$inst getName] $side $pin_x [$box yMin] [$box yMax]]
    }
    result "macro count" [expr {[dict get $counts $capture_master] == 6 && [dict get $counts $working_master] == 8}] $counts
    set channels [list $capture_channel $butterfly_channel $store_channel]
    set unpaired {}
    foreach edge $edges {
        lassign $edge name orient pin_x bottom top
        set paired 0
        foreach other $edges {
            lassign $other other_name other_orient other_x other_bottom other_top
            if {$orient eq "east" && $other_orient eq "west" && $other_bottom < $top && $bottom < $other_top} {
                set width [microns [expr {$other_x - $pin_x}]]
            } elseif {$orient eq "west" && $other_orient eq "east" && $other_bottom < $top && $bottom < $other_top} {
                set width [microns [expr {$pin_x - $other_x}]]
            } else {
                continue
            }
            foreach channel $channels {
                if {abs($width - $channel) < 0.1} {
                    set paired 1
                }
            }
        }
        if {!$paired} {
            lappend unpaired $name
        }
    }
    result "macro pins face channels" [expr {![llength $unpaired]}] \
        [expr {[llength $unpaired] ? "unpaired: $unpaired" : "[llength $edges] macros, channels of $channels um"}]

    # Halos: no cell centre inside a macro or its keep-out
    set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
    set keepouts {}
    foreach inst $macros {
        set box [$inst getBBox]
        lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
    set intruders {}
    foreach cell $cells {
        set cell_box [$cell getBBox]
        set x [expr {([$cell_box xMin] + [$cell_box xMax]) / 2}]
        set y [expr {([$cell_box yMin] + [$cell_box yMax]) / 2}]
        foreach keepout $keepouts {
            lassign $keepout x1 y1 x2 y2
            if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
                lappend intruders [$cell getName]
            }
        }
    }
    result "macro halos" [expr {![llength $intruders]}] \
        "[llength $intruders] cells within $macro_halo um of a macro [lrange $intruders 0 4]"

    # Capture and the derotator above the capture SRAMs
    set capture_right 0
    set capture_top 0
    foreach inst $macros {
        if {[string match $capture_macro_pattern [$inst getName]]} {
            set capture_right [expr {max($capture_right, [[$inst getBBox] xMax])}]
            set capture_top [expr {max($capture_top, [[$inst getBBox] yMax])}]
        }
    }
    set named 0
    set strays {}
    foreach cell $cells {
        set matched 0
        foreach pattern $capture_region_units {
            if {[string match $pattern [$cell getName]]} {
                set matched 1
            }
        }
        if {!$matched} continue
        incr named
        set cell_box [$cell getBBox]
        if {[$cell_box xMax] > $capture_right || [$cell_box yMin] < $capture_top} {
            lappend strays [$cell getName]
        }
    }
    result "capture placement" [expr {$named && ![llength $strays]}] \
        "[llength $strays] of $named cells of $capture_region_units outside the area above the capture SRAMs [lrange $strays 0 4]"

    # Soft blockages along the butterfly channel's pins
    set soft 0
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} {
            incr soft
        }
    }
    result "channel keep-outs" [expr {$soft >= 2}] "$soft soft blockages"

    # Pin sides
    set expected [dict create]
    foreach pattern {cap_*} {
        dict set expected $pattern west
    }
    foreach pattern {res_* ahb_* irq clk hclk rst_n hresetn} {
        dict set expected $pattern north
    }
    foreach pattern {scan_*} {
        dict set expected $pattern south
    }
    set misplaced {}
    set unmatched {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set side ""
        dict for {pattern wanted} $expected {
            if {[string match $pattern $name]} {
                set side $wanted
            }
        }
        if {$side eq ""} {
            lappend unmatched $name
        } elseif {[port_side $bterm] ne $side} {
            lappend misplaced "$name on [port_side $bterm]"
        }
    }
    result "pin sides" [expr {![llength $misplaced] && ![llength $unmatched]}] \
        "capture west, results, AHB, interrupt and clocks north, scan south; wrong: [lrange $misplaced 0 4] unknown: $unmatched"
    set clock_box [[$block findBTerm clk] getBBox]
    set middle [expr {abs(([$clock_box xMin] + [$clock_box xMax]) / 2 - ([$die xMin] + [$die xMax]) / 2)}]
    result "clock pin" [expr {[microns $middle] < 2.0}] [format "clk %.2f um from the middle of the north edge" [microns $middle]]

    # Routing layers: signals up to M7, M8 and M9 for the supply alone
    set top_signal [lindex [split $signal_layers -] 1]
    set top_clock [lindex [split $clock_layers -] 1]
    set layer_level [dict create M1 1 M2 2 M3 3 M4 4 M5 5 M6 6 M7 7 M8 8 M9 9]
    result "signal layers" [expr {[dict get $layer_level $top_signal] <= 7 && [dict get $layer_level $top_clock] <= 7}] \
        "signals $signal_layers, clocks $clock_layers"
    set high {}
    foreach bterm [$block getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getName] in {M8 M9}} {
                    lappend high [$bterm getName]
                }
            }
        }
    }
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] in {M8 M9}} {
                    lappend high [$net getName]
                }
            }
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            foreach shape [$wire getShapes] {
                if {[$shape isVia] == 0 && [[$shape getTechLayer] getName] in {M8 M9}} {
                    lappend high [$net getName]
                }
            }
        }
    }
    result "supply layers" [expr {![llength $high]}] "signal pins or wires on M8 or M9: [lrange [lsort -unique $high] 0 4]"

    # Scan chains, once stitched
    set flops {}
    set open 0
    foreach inst $cells {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend flops $inst
            if {[[$inst findITerm SI] getNet] eq "NULL"} {
                incr open
            }
        }
    }
    result "scan flops" [expr {[llength $flops] > 0}] "[llength $flops] SDFH flops"
    set enable_loads [loads_through_buffers [[$block findBTerm $scan_enable_port] getNet]]
    set enabled 0
    foreach load $enable_loads {
        lassign $load pin inst
        if {$pin eq "SE" && [string match SDFH* [[$inst getMaster] getName]]} {
            incr enabled
        }
    }
    result "scan enable" [expr {$enabled == [llength $flops]}] "$enabled of [llength $flops] SE pins on $scan_enable_port"
    if {$open == [llength $flops]} {
        puts "check: scan chains: not stitched yet"
        return
    }
    set seen [dict create]
    set lengths {}
    set problems {}
    for {set chain 0} {$chain < 16} {incr chain} {
        set clock [expr {$chain == $fabric_chain ? $fabric_clock_port : $core_clock_port}]
        set net [[$block findBTerm "${scan_in_port}\[$chain\]"] getNet]
        set length 0
        set last ""
        set ended 0
        while {$net ne "NULL" && $length <= [llength $flops]} {
            set next ""
            foreach load [loads_through_buffers $net] {
                lassign $load pin inst
                if {$pin eq "SI" && $inst ne ""} {
                    set next $inst
                } elseif {$pin eq "${scan_out_port}\[$chain\]" && $inst eq ""} {
                    set ended 1
                }
            }
            if {$next eq "" || $ended} break
            if {[dict exists $seen [$next getName]]} {
                lappend problems "chain $chain loops at [$next getName]"
                break
            }
            dict set seen [$next getName] $chain
            if {[clock_port [$next findITerm CLK]] ne $clock} {
                lappend problems "chain $chain holds [$next getName], which is not on $clock"
            }
            incr length
            set last [$next getName]
            set net [[$next findITerm QN] getNet]
        }
        if {!$ended} {
            lappend problems "chain $chain does not reach ${scan_out_port}\[$chain\]"
        }
        if {[string match $first_stage_pattern $last]} {
            lappend problems "chain $chain ends on $last, a synchronizer's first stage"
        }
        lappend lengths $length
    }
    set core_lengths [lrange $lengths 0 [expr {$core_chains - 1}]]
    set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
    if {$spread > 1} {
        lappend problems "chains 0 to [expr {$core_chains - 1}] differ by $spread flops"
    }
    if {[dict size $seen] != [llength $flops]} {
        lappend problems "[expr {[llength $flops] - [dict size $seen]}] flops are on no chain"
    }
    result "scan chains" [expr {![llength $problems]}] "lengths $lengths; [join [lrange $problems 0 4] {; }]"
}

if {[catch run_checks message]} {
    puts "check: cannot run: $message"
    exit 2
}
if {$failures} {
    puts "check: $failures checks failed"
    exit 1
}
puts "check: all passed"

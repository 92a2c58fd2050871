# Routing session of the metal-only fix

source flow/common.tcl
source flow/settings/global_place.tcl
source flow/settings/cts.tcl
source flow/settings/route.tcl
source flow/settings/metal.tcl

# Read the patched layout as DEF. This session is thrown away: only the wiring of the changed
# nets leaves it, spliced into the patched DEF. A rip-up pass reads the spliced DEF instead.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def [expr {[info exists ::env(METAL_RIPUP)] ? "$build/14_metal_spliced.def" : "$build/14_metal_patched.def"}]
source $build/14_metal_nets.tcl
set block [ord::get_db_block]

# In a rip-up pass, route again only the nets at fault in the spliced layout. A branch that
# is routed again has its released wiring back, and avoids the anchor pin that held the cut
# at fault.
set avoid [dict create]
if {[info exists ::env(METAL_RIPUP)]} {
    set metal_routed {}
    set branches {}
    set channel [open $::env(METAL_RIPUP)]
    foreach line [split [read $channel] \n] {
        if {[regexp {^(\S+)\twhole\t} $line -> name]} {
            lappend metal_routed $name
            odb::dbWire_destroy [[$block findNet $name] getWire]
        } elseif {[regexp {^(\S+)\tbranch\t(.+)$} $line -> name points]} {
            dict set branches $name [dict get $metal_branches $name]
            dict set avoid $name [lmap point [split $points ,] {split $point}]
        }
    }
    close $channel
    set metal_branches $branches
    set ends [dict create]
    dict for {name end} $metal_cut_ends {
        if {[dict exists $metal_branches $name]} {
            dict set ends $name $end
        }
    }
    set metal_cut_ends $ends
}

# Turn a net's wires into special wires of the same net, which the routers keep as they are
proc hold_wires {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    set count 0
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
            lassign [$shape getViaXY] x y
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr count
    }
    odb::dbWire_destroy $wire
    return $count
}

# Return the centre of a pin
proc centre {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Rank the pins that each branched net had by their distance to its new pins. The nearest is
# the branch's anchor.
set anchors [dict create]
dict for {name pins} $metal_branches {
    set net [$block findNet $name]
    set points [lmap pin $pins {centre [[$block findInst [lindex $pin 0]] findITerm [lindex $pin 1]]}]
    set ranked {}
    foreach iterm [$net getITerms] {
        set pin [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        if {$pin in $pins} continue
        set box [$iterm getBBox]
        set shut 0
        foreach point [expr {[dict exists $avoid $name] ? [dict get $avoid $name] : {}}] {
            lassign $point x y
            if {[$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $y && $y <= [$box yMax]} {
                set shut 1
            }
        }
        if {$shut} continue
        lassign [centre $iterm] x y
        set length 0
        foreach point $points {
            incr length [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
        }
        lappend ranked [list $pin $length]
    }
    if {![llength $ranked]} {
        error "metal: $name has no pin of its own to branch from"
    }
    dict set anchors $name [lmap item [lsort -integer -index 1 [lsort -index 0 $ranked]] {lindex $item 0}]
}

# Hold every net but the changed ones, the power grid and the clock tree included. A branched
# net is held too, and its anchor and new pins move to a net of their own, the branch, which
# the splice adds to the held net's wiring.
set held 0
set shapes 0
foreach net [$block getNets] {
    set name [$net getName]
    if {$name in $metal_routed || [$net isSpecial]} continue
    incr shapes [hold_wires $net]
    $net setSpecial
    incr held
}
proc pin_term {pin} {
    global block
    [$block findInst [lindex $pin 0]] findITerm [lindex $pin 1]
}
dict for {name pins} $metal_branches {
    set branch [odb::dbNet_create $block ${name}$metal_branch_suffix]
    foreach pin $pins {
        set iterm [pin_term $pin]
        $iterm disconnect
        $iterm connect $branch
    }

    # Join the branch to the dead end that cutting the net left on a held layer, through a pin
    # on its shape below the held layers, which the held net gives up here. Otherwise join it
    # to the anchor pin.
    if {[dict exists $metal_cut_ends $name]} {
        lassign [lindex [dict get $metal_cut_ends $name] 0] layer x1 y1 x2 y2
        set term [odb::dbBTerm_create $branch ${name}$metal_branch_suffix]
        set shape [odb::dbBPin_create $term]
        odb::dbBox_create $shape [[ord::get_db_tech] findLayer $layer] $x1 $y1 $x2 $y2
        $shape setPlacementStatus FIRM
        foreach swire [[$block findNet $name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
                    odb::dbSBox_destroy $box
                }
            }
        }
        dict set anchors $name {}
        continue
    }
    set iterm [pin_term [lindex [dict get $anchors $name] 0]]
    $iterm disconnect
    $iterm connect $branch
}
puts "Metal: $held nets held with $shapes shapes, [llength $metal_routed] nets routed whole and [dict size $metal_branches] branched"

# Route the changed nets on the lowest layers. The global router stops on overflow, so a patch
# that these layers cannot carry ends here, before detailed routing.
lassign [split $metal_route_layers -] bottom top
if {[info exists ::env(METAL_RIPUP)]} {
    set bottom $metal_ripup_bottom_layer
}
set_routing_layers -signal $metal_route_layers
global_route -congestion_report_file $reports/14_metal_congestion.rpt -verbose

# Route in detail, within a time limit. An anchor that the held wires shut in has no access
# point, and the branch then takes the next pin of its net.
if {[info exists ::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)
}
set limits {}
if {[info commands route_time_limit] ne ""} {
    set limits [route_time_limit $metal_route_time_limit]
}
set threads [thread_count]
set_thread_count $route_threads
for {set attempt 1} {1} {incr attempt} {
    set command [list detailed_route -output_drc $reports/14_metal_drc.rpt -droute_end_iter $metal_route_iterations \
        {*}$limits -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1]
    set failed [catch {tee -file $reports/14_metal_route_$attempt.log $command} message]
    if {!$failed} break
    set channel [open $reports/14_metal_route_$attempt.log]
    set log [read $channel]
    close $channel
    if {$attempt > 20 || ![regexp {No access point for (\S+)/(\S+) } $log -> inst_name pin_name]} {
        error $message
    }
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    set name [string range [[$iterm getNet] getName] 0 end-[string length $metal_branch_suffix]]
    if {![dict exists $anchors $name] || [lindex [dict get $anchors $name] 0] ne [list $inst_name $pin_name]} {
        error $message
    }
    dict set anchors $name [lrange [dict get $anchors $name] 1 end]
    if {![llength [dict get $anchors $name]]} {
        error "metal: no pin of $name is open to a branch"
    }
    set anchor [lindex [dict get $anchors $name] 0]
    set branch [$iterm getNet]
    $iterm disconnect
    $iterm connect [$block findNet $name]
    set iterm [pin_term $anchor]
    $iterm disconnect
    $iterm connect $branch
    puts "Metal: $inst_name/$pin_name is shut in, so $name branches from [join $anchor /]"
}
set_thread_count $threads

write_def $build/14_metal_routed.def

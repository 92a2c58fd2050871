# Metal-only fix on release 1.2's layout

source flow/common.tcl
source flow/settings/cts.tcl
source flow/settings/route.tcl
source flow/settings/spares.tcl
source flow/settings/metal.tcl
source flow/metal_timing.tcl

read_db $build/release/13_spares.odb
read_views 0
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Time the release on its extracted wires and on estimated routes, to compare the patch with
# it on the same terms before and after routing
dict for {layer ohms} $cut_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/14_metal_release.spef
read_spef $build/14_metal_release.spef
set extracted_slacks [concat [slacks SS] [slacks FF]]
puts "Metal: release 1.2 on extracted wires, setup and hold at SS and FF: $extracted_slacks ps"
estimate_parasitics -placement
set released_slacks [concat [slacks SS] [slacks FF]]
puts "Metal: release 1.2 on estimated routes, setup and hold at SS and FF: $released_slacks ps"

# Read the patch, and stop on a master that the spare kit lacks
set metal_patch $::env(METAL_PATCH)
source $metal_patch
foreach variable {metal_cells metal_moves} {
    if {![info exists $variable]} {
        error "patch: $metal_patch sets no $variable"
    }
}
set kit_masters [dict keys $spare_kit]
foreach entry $metal_cells {
    lassign $entry name master connections
    if {$master ni $kit_masters} {
        error "patch: $name is a $master, which the spare kit lacks"
    }
}

# Find the free spares: every input still on a tie net, and the output open
set tie_masters [list $spare_tie_high $spare_tie_low]
proc is_tie_net {net} {
    global tie_masters
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] in $tie_masters} {
            return 1
        }
    }
    return 0
}
proc signal_iterms {inst} {
    lmap iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set iterm
    }
}
set free [dict create]
set clusters {}
foreach inst [$block getInsts] {
    if {![regexp "^(${spare_prefix}c\\d+)_\\d+_" [$inst getName] -> cluster]} continue
    set master [[$inst getMaster] getName]
    if {$master in $tie_masters} continue
    lappend clusters $cluster
    set open 1
    foreach iterm [signal_iterms $inst] {
        if {[[$iterm getMTerm] getIoType] eq "INPUT" ? ![is_tie_net [$iterm getNet]] : [$iterm getNet] ne "NULL"} {
            set open 0
        }
    }
    if {$open} {
        dict lappend free $master $inst
    }
}
set clusters [lsort -unique $clusters]
puts "Metal: [tcl::mathop::+ {*}[lmap {master insts} $free {llength $insts}]] free spares in [llength $clusters] clusters"

# Resolve the patch's nets: a net that the layout lacks is new, and its driver must be a
# patch cell
set new_nets {}
foreach entry $metal_cells {
    lassign $entry name master connections
    foreach {pin net_name} $connections {
        if {[$block findNet $net_name] eq "NULL" && $net_name ni $new_nets} {
            if {[string match ${spare_prefix}* $net_name]} {
                error "patch: $name names $net_name, which looks like a spare net but is not in the layout"
            }
            lappend new_nets $net_name
        }
    }
}
foreach move $metal_moves {
    if {[$block findNet [lindex $move 0]] eq "NULL"} {
        error "patch: the layout has no net [lindex $move 0] to move loads from"
    }
    if {[$block findNet [lindex $move 1]] eq "NULL" && [lindex $move 1] ni $new_nets} {
        error "patch: no patch cell drives [lindex $move 1]"
    }
}

# Return the centre of a pin or a cell
proc centre {object} {
    set box [$object getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Note the points that each net will connect: its pins, less the loads that move off it, and
# the loads that move on
set moving_off [dict create]
foreach move $metal_moves {
    foreach pin [lrange $move 2 end] {
        lassign $pin inst_name pin_name
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
            error "patch: the layout has no pin $inst_name/$pin_name"
        }
        dict set moving_off $pin [lindex $move 0]
    }
}
set anchors [dict create]
foreach name $new_nets {
    dict set anchors $name {}
}
foreach entry $metal_cells {
    foreach {pin net_name} [lindex $entry 2] {
        if {[dict exists $anchors $net_name]} continue
        dict set anchors $net_name {}
        foreach iterm [[$block findNet $net_name] getITerms] {
            if {![dict exists $moving_off [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]]} {
                dict lappend anchors $net_name [centre $iterm]
            }
        }
    }
}
foreach move $metal_moves {
    foreach pin [lrange $move 2 end] {
        lassign $pin inst_name pin_name
        dict lappend anchors [lindex $move 1] [centre [[$block findInst $inst_name] findITerm $pin_name]]
    }
}

# Take each patch cell from the free spare of its master nearest to the pins that it connects.
# Cells whose nets all have pins go first, so that a cell between two patch cells waits for
# them.
proc distance {point points} {
    lassign $point x y
    set best {}
    foreach other $points {
        set length [expr {abs([lindex $other 0] - $x) + abs([lindex $other 1] - $y)}]
        if {$best eq "" || $length < $best} {
            set best $length
        }
    }
    return $best
}
set waiting $metal_cells
set taken [dict create]
while {[llength $waiting]} {
    set best_index -1
    set best_share -1.0
    set index 0
    foreach entry $waiting {
        set nets [dict values [lindex $entry 2]]
        set known [llength [lmap net $nets {expr {[llength [dict get $anchors $net]] ? 1 : [continue]}}]]
        set share [expr {double($known) / [llength $nets]}]
        if {$share > $best_share} {
            set best_share $share
            set best_index $index
        }
        incr index
    }
    set entry [lindex $waiting $best_index]
    set waiting [lreplace $waiting $best_index $best_index]
    lassign $entry name master connections
    if {$best_share <= 0.0} {
        error "patch: $name connects no net with a placed pin"
    }
    if {![dict exists $free $master] || ![llength [dict get $free $master]]} {
        error "patch: no free $master is left for $name"
    }
    set chosen {}
    foreach inst [dict get $free $master] {
        set cost 0
        foreach net_name [dict values $connections] {
            set points [dict get $anchors $net_name]
            if {[llength $points]} {
                incr cost [distance [centre $inst] $points]
            }
        }
        if {$chosen eq "" || $cost < [lindex $chosen 1] || ($cost == [lindex $chosen 1] && [$inst getName] < [[lindex $chosen 0] getName])} {
            set chosen [list $inst $cost]
        }
    }
    set inst [lindex $chosen 0]
    dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $inst]
    foreach net_name [dict values $connections] {
        dict lappend anchors $net_name [centre $inst]
    }
    dict set taken $name [list $inst [lindex $chosen 1]]
    puts [format "Metal: %s takes %s (%s), %.1f um of pin distance" $name [$inst getName] $master [expr {[lindex $chosen 1] / double($dbu)}]]
}

# Take each spare's inputs off their tie nets and connect the patch, noting the tie net of
# each input. The spares and their tie nets may be dont_touch, which blocks the change, so
# that is cleared first.
set origin [dict create]
proc attach {entry inst} {
    global block origin
    lassign $entry name master connections
    $inst setDoNotTouch 0
    foreach {pin net_name} $connections {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "patch: $master has no pin $pin"
        }
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $net_name]
        } elseif {[$iterm isOutputSignal]} {
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    error "patch: $net_name of $name already has a driver"
                }
            }
        }
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            $old setDoNotTouch 0
            $iterm disconnect
            dict set origin [list [$inst getName] $pin] $old
        }
        $iterm connect $net
    }
}

# Give a spare back its tie nets
proc detach {entry inst} {
    global origin
    foreach {pin net_name} [lindex $entry 2] {
        set iterm [$inst findITerm $pin]
        $iterm disconnect
        set key [list [$inst getName] $pin]
        if {[dict exists $origin $key]} {
            $iterm connect [dict get $origin $key]
            dict unset origin $key
        }
    }
}
foreach entry $metal_cells {
    attach $entry [lindex [dict get $taken [lindex $entry 0]] 0]
}

# Move the listed loads. Scan pins stay on their register's own net, because shift needs them.
set lost [dict create]
set moved_in [dict create]
set moved 0
foreach move $metal_moves {
    lassign $move old_name new_name
    set old [$block findNet $old_name]
    set new [$block findNet $new_name]
    foreach pin [lrange $move 2 end] {
        lassign $pin inst_name pin_name
        set iterm [[$block findInst $inst_name] findITerm $pin_name]
        if {[$iterm getNet] ne $old} {
            error "patch: $inst_name/$pin_name is not on $old_name"
        }
        if {![$iterm isInputSignal]} {
            error "patch: $inst_name/$pin_name is not a load"
        }
        if {$pin_name in {SI SE} && [[[$iterm getInst] getMaster] isSequential]} {
            error "patch: $inst_name/$pin_name is a scan pin, which must stay on its chain"
        }
        $iterm disconnect
        $iterm connect $new
        dict lappend lost $old_name $pin
        if {$new_name ni $new_nets} {
            dict lappend moved_in $new_name $pin
        }
        incr moved
    }
}
puts "Metal: [dict size $taken] spares taken, [llength $new_nets] new nets, $moved loads moved"

# Take each patch cell again, in turn, from the few free spares of its master nearest to its
# pins, the one that it has among them, and keep the one that gives the best setup slack at
# SS through the patch. Every spare stands where it was placed, so this only rewires.
proc patch_outputs {} {
    global taken
    set pins {}
    dict for {name item} $taken {
        set inst [lindex $item 0]
        foreach iterm [signal_iterms $inst] {
            if {[$iterm isOutputSignal]} {
                lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    get_pins $pins
}
proc patch_slack {} {
    estimate_parasitics -placement
    lindex [slacks SS [patch_outputs]] 0
}
set retaken 0
foreach entry $metal_cells {
    lassign $entry name master connections
    lassign [dict get $taken $name] current
    set ranked {}
    foreach inst [concat [list $current] [dict get $free $master]] {
        set cost 0
        foreach net_name [lsort -unique [dict values $connections]] {
            set points {}
            foreach iterm [[$block findNet $net_name] getITerms] {
                if {[$iterm getInst] ne $current} {
                    lappend points [centre $iterm]
                }
            }
            if {[llength $points]} {
                incr cost [distance [centre $inst] $points]
            }
        }
        lappend ranked [list $inst $cost]
    }
    set ranked [lsort -integer -index 1 [lsort -index 0 $ranked]]
    set candidates [lrange $ranked 0 [expr {$metal_spare_candidates - 1}]]
    if {[lsearch -index 0 $candidates $current] < 0} {
        lappend candidates [lsearch -inline -index 0 $ranked $current]
    }
    set best [list $current [patch_slack] [lindex [lsearch -inline -index 0 $ranked $current] 1]]
    foreach item $candidates {
        lassign $item inst cost
        if {$inst eq $current} continue
        detach $entry [lindex [dict get $taken $name] 0]
        attach $entry $inst
        dict set taken $name [list $inst $cost]
        set slack [patch_slack]
        if {$slack > [lindex $best 1] + 0.05} {
            set best [list $inst $slack $cost]
        }
    }
    lassign $best inst slack cost
    if {[lindex [dict get $taken $name] 0] ne $inst} {
        detach $entry [lindex [dict get $taken $name] 0]
        attach $entry $inst
    }
    dict set taken $name [list $inst $cost]
    if {$inst ne $current} {
        dict set free $master [concat [lsearch -all -inline -not -exact [dict get $free $master] $inst] [list $current]]
        incr retaken
        puts [format "Metal: %s takes %s instead of %s, %s ps at SS through the patch" $name [$inst getName] [$current getName] $slack]
    }
}
puts "Metal: $retaken patch cells moved to other spares for timing"

# Give each patch cell's latest inputs its fastest pins: try every order of each group of
# interchangeable inputs, and keep the one with the best setup slack at SS through the cell.
# This rewires the patch alone, so it is the one timing repair that a metal-only fix allows.
proc orders {items} {
    if {[llength $items] < 2} {
        return [list $items]
    }
    set result {}
    for {set i 0} {$i < [llength $items]} {incr i} {
        foreach rest [orders [lreplace $items $i $i]] {
            lappend result [concat [list [lindex $items $i]] $rest]
        }
    }
    return $result
}
set swapped 0
foreach entry $metal_cells {
    lassign $entry name master
    set inst [lindex [dict get $taken $name] 0]
    set groups {}
    foreach {pattern pattern_groups} $metal_swap_groups {
        if {[regexp $pattern $master]} {
            set groups $pattern_groups
            break
        }
    }
    set outputs [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
    foreach group $groups {
        set pins [lmap pin $group {expr {[$inst findITerm $pin] ne "NULL" ? $pin : [continue]}}]
        set nets [lmap pin $pins {[$inst findITerm $pin] getNet}]
        set best {}
        foreach order [lsort -unique [orders $nets]] {
            foreach pin $pins net $order {
                set iterm [$inst findITerm $pin]
                $iterm disconnect
                $iterm connect $net
            }
            estimate_parasitics -placement
            set slack [lindex [slacks SS $outputs] 0]
            if {$slack ne "-" && ($best eq "" || $slack > [lindex $best 1] + 0.05 || ($order eq $nets && $slack >= [lindex $best 1] - 0.05))} {
                set best [list $order $slack]
            }
        }
        if {$best eq ""} continue
        foreach pin $pins net [lindex $best 0] {
            set iterm [$inst findITerm $pin]
            $iterm disconnect
            $iterm connect $net
        }
        if {[lindex $best 0] ne $nets} {
            incr swapped
            puts "Metal: $name takes [join [lmap pin $pins net [lindex $best 0] {string cat $pin = [$net getName]}] {, }], [lindex $best 1] ps at SS"
        }
    }
}
puts "Metal: $swapped groups of inputs swapped"

# Write the patch's connections as they now stand
set metal_cells [lmap entry $metal_cells {
    set inst [lindex [dict get $taken [lindex $entry 0]] 0]
    lreplace $entry 2 2 [concat {*}[lmap {pin net_name} [lindex $entry 2] {list $pin [[[$inst findITerm $pin] getNet] getName]}]]
}]

# Drive a patch input that lies far from every pin of its released net through a spare
# buffer near that net, so that the register or gate that drives the net does not carry the
# long wire (the zero flag's register missed the slew limit by 36 ps without it)
set buffered 0
foreach entry $metal_cells {
    lassign $entry name master connections
    set inst [lindex [dict get $taken $name] 0]
    foreach {pin net_name} $connections {
        if {$net_name in $new_nets || [[$inst findITerm $pin] isOutputSignal]} continue
        set net [$block findNet $net_name]
        set points {}
        foreach iterm [$net getITerms] {
            if {![string match ${spare_prefix}* [[$iterm getInst] getName]]} {
                lappend points [centre $iterm]
            }
        }
        set far [distance [centre [$inst findITerm $pin]] $points]
        if {$far <= $metal_buffer_distance * $dbu} continue

        # Take the free buffer nearest to the net's own pins, the first master of the list
        # where a cluster holds several
        set chosen {}
        foreach buffer_master $metal_buffer_masters {
            if {![dict exists $free $buffer_master]} continue
            foreach spare [dict get $free $buffer_master] {
                set length [distance [centre $spare] $points]
                if {$chosen eq "" || $length < [lindex $chosen 1] - $metal_buffer_cluster * $dbu} {
                    set chosen [list $spare $length $buffer_master]
                }
            }
        }
        if {$chosen eq ""} {
            error "metal: no spare buffer is left for $name/$pin"
        }
        lassign $chosen spare length buffer_master
        set buffer_name metal_buffer_$buffered
        set buffer_net metal_buffer_net_$buffered
        if {[$block findNet $buffer_net] ne "NULL"} {
            error "metal: the layout already has a net $buffer_net"
        }
        set buffer_entry [list $buffer_name $buffer_master [list A $net_name Y $buffer_net]]
        attach $buffer_entry $spare
        lappend new_nets $buffer_net
        dict set taken $buffer_name [list $spare $length]
        dict set free $buffer_master [lsearch -all -inline -not -exact [dict get $free $buffer_master] $spare]
        set iterm [$inst findITerm $pin]
        $iterm disconnect
        $iterm connect [$block findNet $buffer_net]
        set index [lsearch -index 0 $metal_cells $name]
        lset metal_cells $index 2 [dict replace $connections $pin $buffer_net]
        lappend metal_cells $buffer_entry
        incr buffered
        puts [format "Metal: %s/%s lies %.1f um from %s, so %s (%s) drives it" $name $pin [expr {$far / double($dbu)}] \
            $net_name [$spare getName] $buffer_master]
    }
}
puts "Metal: $buffered spare buffers taken for far inputs"

# Note the pins that each tie net loses to the spares finally taken
dict for {key net} $origin {
    dict lappend lost [$net getName] $key
}

# Note the pins that each released net gains, after the swaps
set gained [dict create]
foreach entry $metal_cells {
    set inst [lindex [dict get $taken [lindex $entry 0]] 0]
    foreach iterm [signal_iterms $inst] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne "NULL" && [$net getName] ni $new_nets} {
            dict lappend gained [$net getName] [list [$inst getName] [[$iterm getMTerm] getName]]
        }
    }
}
dict for {name pins} $moved_in {
    dict lappend gained $name {*}$pins
}

# Return the pieces of a net's wire: kind (segment, patch or via), the shapes that it puts on
# each layer as {layer x1 y1 x2 y2}, and what rebuilds it
proc wire_pieces {net} {
    set pieces {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
            lassign [$shape getViaXY] x y
            set boxes [lmap box [$via getBoxes] {
                list [[$box getTechLayer] getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
                    [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]
            }]
            lappend pieces [list via $boxes [list $via $x $y]]
        } else {
            set layer [$shape getTechLayer]
            set kind [expr {[$shapes isPatch] ? "patch" : "segment"}]
            lappend pieces [list $kind [list [list [$layer getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]] $layer]
        }
    }
    return $pieces
}

# Tell whether two lists of {layer x1 y1 x2 y2} touch on a layer, or overlap where the
# third argument is 1
proc touching {boxes others {overlap 0}} {
    foreach box $boxes {
        lassign $box layer x1 y1 x2 y2
        foreach other $others {
            lassign $other other_layer u1 v1 u2 v2
            if {$layer ne $other_layer} continue
            if {$overlap ? ($x1 < $u2 && $u1 < $x2 && $y1 < $v2 && $v1 < $y2) : ($x1 <= $u2 && $u1 <= $x2 && $y1 <= $v2 && $v1 <= $y2)} {
                return 1
            }
        }
    }
    return 0
}

# Return the shapes of a pin
proc pin_boxes {iterm} {
    lmap item [$iterm getGeometries] {
        lassign $item layer rect
        list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
    }
}

# Cut a net's wire back from the pins that it lost: drop every piece that leads to no pin it
# had and keeps, and rebuild the wire from the rest. Return 0, with the wire unchanged, when
# the rest would still touch a lost pin, would not join the kept pins, or holds a wire that the
# encoder cannot give back exactly, and when fewer than two of the pins stay.
proc prune_wire {net lost_pins new_pins} {
    global block metal_held_layers route_metals
    set pieces [wire_pieces $net]
    if {![llength $pieces]} {
        return {}
    }
    set kept_pins {}
    foreach iterm [$net getITerms] {
        if {[list [[$iterm getInst] getName] [[$iterm getMTerm] getName]] ni $new_pins} {
            lappend kept_pins [pin_boxes $iterm]
        }
    }
    set held [lmap piece $pieces {
        expr {[llength [lmap box [lindex $piece 1] {expr {[lindex $box 0] in $metal_held_layers ? 1 : [continue]}}]] > 0}
    }]
    if {[llength $kept_pins] < 2 && 1 ni $held} {
        return {}
    }
    set lost_boxes [concat {*}[lmap pin $lost_pins {pin_boxes [[$block findInst [lindex $pin 0]] findITerm [lindex $pin 1]]}]]

    # Join the pieces that touch, patches aside, and mark those on a kept pin
    set count [llength $pieces]
    set links [lrepeat $count {}]
    set terminal [lrepeat $count 0]
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $pieces $i] kind boxes
        if {$kind eq "patch"} continue
        foreach pin $kept_pins {
            if {[touching $boxes $pin 1]} {
                lset terminal $i 1
            }
        }
        if {[lindex $held $i]} {
            lset terminal $i 1
        }
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            if {[lindex $pieces $j 0] ne "patch" && [touching $boxes [lindex $pieces $j 1]]} {
                lset links $i [concat [lindex $links $i] $j]
                lset links $j [concat [lindex $links $j] $i]
            }
        }
    }

    # Drop dead ends until each one left ends on a kept pin. A via whose neighbours touch each
    # other, such as one where two wires of a layer meet, joins nothing and goes as well. A
    # short wire between two vias stays, although their metal touches.
    set alive [lmap piece $pieces {expr {[lindex $piece 0] ne "patch"}}]
    set changed 1
    while {$changed} {
        set changed 0
        for {set i 0} {$i < $count} {incr i} {
            if {![lindex $alive $i] || [lindex $terminal $i]} continue
            set neighbours [lmap j [lindex $links $i] {expr {[lindex $alive $j] ? $j : [continue]}}]
            set joined [expr {[llength $neighbours] <= 1 || [lindex $pieces $i 0] eq "via"}]
            foreach j $neighbours {
                foreach k $neighbours {
                    if {$j < $k && $k ni [lindex $links $j]} {
                        set joined 0
                    }
                }
            }
            if {$joined} {
                lset alive $i 0
                set changed 1
            }
        }
    }

    # Keep a patch on a piece that stays, and check what is left
    set kept {}
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $pieces $i] kind boxes
        if {$kind eq "patch"} {
            foreach j [lsearch -all $alive 1] {
                if {[touching $boxes [lindex $pieces $j 1]]} {
                    lappend kept $i
                    break
                }
            }
        } elseif {[lindex $alive $i]} {
            lappend kept $i
        }
    }
    foreach i $kept {
        if {[touching [lindex $pieces $i 1] $lost_boxes 1]} {
            return {}
        }
    }
    set reached {}
    set queue [lrange [lmap i $kept {expr {[lindex $terminal $i] ? $i : [continue]}}] 0 0]
    while {[llength $queue]} {
        set queue [lassign $queue i]
        if {$i in $reached} continue
        lappend reached $i
        foreach j [lindex $links $i] {
            if {[lindex $alive $j] && $j ni $reached} {
                lappend queue $j
            }
        }
    }
    foreach pin $kept_pins {
        set joined 0
        foreach i $reached {
            if {[touching [lindex $pieces $i 1] $pin 1]} {
                set joined 1
                break
            }
        }
        if {!$joined} {
            return {}
        }
    }
    foreach i $kept {
        if {[lindex $pieces $i 0] ne "patch" && $i ni $reached} {
            return {}
        }
    }

    # Note each held piece that the cut leaves as a dead end, by its shape on the highest
    # routing layer below the held ones, where a branch can join it
    set ends {}
    foreach i $kept {
        if {![lindex $held $i] || [lindex $pieces $i 0] eq "patch"} continue
        set degree 0
        foreach j [lindex $links $i] {
            incr degree [lindex $alive $j]
        }
        set on_pin 0
        foreach pin $kept_pins {
            if {[touching [lindex $pieces $i 1] $pin 1]} {
                set on_pin 1
            }
        }
        if {$degree > 1 || $on_pin} continue
        foreach box [lindex $pieces $i 1] {
            if {[lindex $box 0] in $route_metals} {
                lappend ends $box
            }
        }
    }

    # Rebuild the wire from the pieces kept: a segment from its centre line at the layer's
    # width, a patch as a rectangle on its centre, a via at its place
    foreach i $kept {
        lassign [lindex $pieces $i] kind boxes
        if {$kind ne "segment"} continue
        lassign [lindex $boxes 0] layer x1 y1 x2 y2
        set width [[lindex $pieces $i 2] getWidth]
        if {min($x2 - $x1, $y2 - $y1) != $width || $x2 - $x1 == $y2 - $y1} {
            return {}
        }
    }
    write_pieces $net [lmap i $kept {lindex $pieces $i}]
    return [list cut $ends]
}

# Give a net a wire of the pieces given, in place of any that it has
proc write_pieces {net pieces} {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    foreach piece $pieces {
        lassign $piece kind boxes rebuild
        lassign [lindex $boxes 0] layer x1 y1 x2 y2
        switch $kind {
            segment {
                set half [expr {[$rebuild getWidth] / 2}]
                $encoder newPath $rebuild ROUTED
                if {$x2 - $x1 > $y2 - $y1} {
                    $encoder addPoint [expr {$x1 + $half}] [expr {($y1 + $y2) / 2}]
                    $encoder addPoint [expr {$x2 - $half}] [expr {($y1 + $y2) / 2}]
                } else {
                    $encoder addPoint [expr {($x1 + $x2) / 2}] [expr {$y1 + $half}]
                    $encoder addPoint [expr {($x1 + $x2) / 2}] [expr {$y2 - $half}]
                }
            }
            patch {
                set x [expr {($x1 + $x2) / 2}]
                set y [expr {($y1 + $y2) / 2}]
                $encoder newPath $rebuild ROUTED
                $encoder addPoint $x $y
                $encoder addRect [expr {$x1 - $x}] [expr {$y1 - $y}] [expr {$x2 - $x}] [expr {$y2 - $y}]
            }
            via {
                lassign $rebuild via x y
                $encoder newPath [$via getBottomLayer] ROUTED
                $encoder addPoint $x $y
                if {[string match *dbTechVia* $via]} {
                    $encoder addTechVia $via
                } else {
                    $encoder addVia $via
                }
            }
        }
    }
    $encoder end
}

# Return the layers of a net's wire
proc wire_layers {net} {
    set layers {}
    foreach piece [wire_pieces $net] {
        foreach box [lindex $piece 1] {
            lappend layers [lindex $box 0]
        }
    }
    lsort -unique $layers
}

# Sort the changed nets. A new net is routed. A net that loses pins is cut back from them, or
# routed again whole where that cannot be done cleanly. A net that gains pins and has wires on
# a held layer keeps its wires, and its new pins are joined to them as a branch.
lassign [lmap layer [split $metal_route_layers -] {string range $layer 1 end}] low high
set route_metals {}
for {set level $low} {$level <= $high} {incr level} {
    lappend route_metals M$level
}
set routed [lsort $new_nets]
set pruned {}
set held_moves {}

# Note the via on each load that moves to a new net. The new net takes it over, so that the
# load keeps the way into its pin that the release's router found beside its neighbours.
set handed [dict create]
foreach move $metal_moves {
    if {[lindex $move 1] ni $new_nets} continue
    set pieces [wire_pieces [$block findNet [lindex $move 0]]]
    foreach pin [lrange $move 2 end] {
        set boxes [pin_boxes [[$block findInst [lindex $pin 0]] findITerm [lindex $pin 1]]]
        foreach piece $pieces {
            if {[lindex $piece 0] eq "via" && [touching [lindex $piece 1] $boxes 1]} {
                dict lappend handed [lindex $move 1] $piece
            }
        }
    }
}

set cut_ends [dict create]
foreach name [lsort [dict keys $lost]] {
    set net [$block findNet $name]
    set before [wire_layers $net]
    set cut [prune_wire $net [dict get $lost $name] [expr {[dict exists $gained $name] ? [dict get $gained $name] : {}}]]
    if {[llength $cut]} {
        lappend pruned $name
        if {[llength [lindex $cut 1]]} {
            dict set cut_ends $name [lindex $cut 1]
            if {![dict exists $gained $name]} {
                puts "Metal: $name keeps a dead end on a held layer, since it gains no pin to join it"
            }
        }
        continue
    }
    set held [lmap layer $before {expr {$layer in $metal_branch_layers ? $layer : [continue]}}]
    if {[llength $held]} {
        lappend held_moves [list $name $held]
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    lappend routed $name
}
dict for {name pieces} $handed {
    write_pieces [$block findNet $name] $pieces
}

# A net that gains pins and has no wire on M4 or above is routed again whole as well, since
# that frees its old pins for the router
set branches [dict create]
foreach name [lsort [dict keys $gained]] {
    if {$name in $routed} continue
    set net [$block findNet $name]
    if {[llength [lmap layer [wire_layers $net] {expr {$layer in $metal_branch_layers ? $layer : [continue]}}]]} {
        dict set branches $name [dict get $gained $name]
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    lappend routed $name
}
set routed [lsort $routed]
puts "Metal: [llength $pruned] nets cut back, [llength $routed] nets to route whole, [dict size $branches] nets to branch"
foreach item $held_moves {
    puts "Metal: [lindex $item 0] had wires on held layers [join [lindex $item 1] {, }] and is routed again"
}

# Time the patch on estimated routes: the worst path through each patch cell
estimate_parasitics -placement
set spares [concat {*}[lmap entry $metal_cells {list [lindex $entry 0] [[lindex [dict get $taken [lindex $entry 0]] 0] getName]}]]
set patched_slacks [write_patch_timing $reports/14_metal_preroute_timing.txt \
    "Slack in ps on placement estimates of every wire, before routing" $spares $released_slacks]
puts "Metal: patched design on estimated routes, setup and hold at SS and FF: $patched_slacks ps"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/14_metal_preroute_electrical.txt

# List the spares taken, and what each cluster has left
set channel [open $reports/14_metal_spares.tsv w]
puts $channel "# Spare cells taken by the patch, and the free spares left in each cluster (generated by flow/eco_metal.tcl)"
puts $channel [join {cluster master spare x_um y_um patch_cell output_net pin_distance_um} \t]
foreach entry $metal_cells {
    set name [lindex $entry 0]
    lassign [dict get $taken $name] inst cost
    regexp "^(${spare_prefix}c\\d+)_" [$inst getName] -> cluster
    lassign [$inst getLocation] x y
    set outputs [lmap iterm [signal_iterms $inst] {expr {[$iterm isOutputSignal] ? [[$iterm getNet] getName] : [continue]}}]
    puts $channel [join [list $cluster [lindex $entry 1] [$inst getName] [format %.3f [expr {$x / double($dbu)}]] \
        [format %.3f [expr {$y / double($dbu)}]] $name [join $outputs ,] [format %.1f [expr {$cost / double($dbu)}]]] \t]
}
puts $channel ""
set types [lsort $kit_masters]
puts $channel [join [concat cluster [lmap master $types {regsub {_ASAP7_75t_L$} $master {}}]] \t]
foreach cluster $clusters {
    set row [list $cluster]
    foreach master $types {
        set count 0
        if {[dict exists $free $master]} {
            foreach inst [dict get $free $master] {
                if {[string match ${cluster}_* [$inst getName]]} {
                    incr count
                }
            }
        }
        lappend row $count
    }
    puts $channel [join $row \t]
}
close $channel

# Hand the nets to the routing session, and list them
set channel [open $build/14_metal_nets.tcl w]
puts $channel "# Nets of the patch for the routing session (generated by flow/eco_metal.tcl)"
puts $channel [list set metal_routed $routed]
puts $channel [list set metal_branches $branches]
puts $channel [list set metal_cut_ends $cut_ends]
puts $channel [list set metal_spares $spares]
puts $channel [list set metal_released_slacks $extracted_slacks]
close $channel
set channel [open $reports/14_metal_nets.tsv w]
puts $channel "# Nets that the patch changes and how each is routed (generated by flow/eco_metal.tcl)"
puts $channel [join {net route pins_lost pins_gained held_layers_moved} \t]
foreach name [lsort -unique [concat $routed $pruned [dict keys $branches]]] {
    if {$name in $new_nets} {
        set kind new
    } elseif {$name in $routed} {
        set kind whole
    } elseif {$name in $pruned} {
        set kind [expr {[dict exists $branches $name] ? "cut,branch" : "cut"}]
    } else {
        set kind branch
    }
    set held [lindex [lsearch -inline -index 0 $held_moves $name] 1]
    set lost_pins [expr {[dict exists $lost $name] ? [llength [dict get $lost $name]] : 0}]
    set gained_pins [expr {[dict exists $gained $name] ? [llength [dict get $gained $name]] : 0}]
    puts $channel [join [list $name $kind $lost_pins $gained_pins [expr {[llength $held] ? [join $held ,] : "-"}]] \t]
}
close $channel

write_def $build/14_metal_patched.def

# Spare cell clusters

# Note where every cell stands, to prove later that none moved. Stop on a layout that already
# holds spares, such as one that took them at placement, because the new names would clash.
set standing [dict create]
foreach inst [$block getInsts] {
    if {[string match ${spare_prefix}* [$inst getName]]} {
        error "spares: the layout already holds spare cells, such as [$inst getName]"
    }
    dict set standing [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
set cells_before [llength [$block getInsts]]

# Sort the cells into fill, logic and the rest
proc is_fill {master} {
    regexp {^(FILLER|DECAP)} [$master getName]
}
proc is_logic {master} {
    expr {![$master isBlock] && ![is_fill $master] && [$master getType] ne "CORE_WELLTAP"}
}

# Measure utilization: cells, taps and macros over the core
proc utilization {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![is_fill $master]} {
            set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
        }
    }
    expr {100.0 * $used / ([$core dx] * double([$core dy]))}
}
set utilization_before [utilization]

# Count the logic cells in each tile of the density grid, leaving out those in a keep-out (the
# store channel's clock and hold buffers), which no spare may join
set keepouts [lmap blockage [$block getBlockages] {
    set box [$blockage getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]
proc in_keepout {x y} {
    global keepouts
    foreach box $keepouts {
        lassign $box x_min y_min x_max y_max
        if {$x >= $x_min && $x < $x_max && $y >= $y_min && $y < $y_max} {
            return 1
        }
    }
    return 0
}
set core [$block getCoreArea]
set tile [expr {round($spare_tile * $dbu)}]
set columns [expr {int(ceil(double([$core dx]) / $tile))}]
set tile_rows [expr {int(ceil(double([$core dy]) / $tile))}]
set logic 0
set tiles [dict create]
set flops {}
foreach inst [$block getInsts] {
    if {![is_logic [$inst getMaster]]} continue
    incr logic
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[in_keepout $x $y]} continue
    if {[[$inst getMaster] isSequential]} {
        lappend flops [list $x $y [lindex [split [$inst getName] .] 0]]
    }
    set key [list [expr {($x - [$core xMin]) / $tile}] [expr {($y - [$core yMin]) / $tile}]]
    dict lappend tiles $key [list $x $y]
}

# Size the set from the share and the kit
set kit_cells 0
foreach {master count} $spare_kit {
    if {[[ord::get_db] findMaster $master] eq "NULL"} {
        error "spares: no master $master"
    }
    incr kit_cells $count
}
set wanted [expr {round($spare_share * $logic / $kit_cells)}]
set eligible 0
dict for {key points} $tiles {
    if {[llength $points] >= $spare_tile_floor} {
        incr eligible [llength $points]
    }
}
puts "Spares: $logic logic cells, $kit_cells spare cells a cluster, $wanted clusters for [expr {100 * $spare_share}]%"

# Aim the clusters of each tile at equal shares of its logic, split along the tile's x
set aims {}
foreach key [lsort -index 1 -integer [lsort -index 0 -integer [dict keys $tiles]]] {
    set points [dict get $tiles $key]
    if {[llength $points] < $spare_tile_floor} continue
    set share [expr {max(1, round(double($wanted) * [llength $points] / $eligible))}]
    set points [lsort -integer -index 0 $points]
    set size [expr {double([llength $points]) / $share}]
    for {set part 0} {$part < $share} {incr part} {
        set slice [lrange $points [expr {round($part * $size)}] [expr {round(($part + 1) * $size) - 1}]]
        set x [expr {round([tcl::mathop::+ {*}[lmap point $slice {lindex $point 0}]] / double([llength $slice]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap point $slice {lindex $point 1}]] / double([llength $slice]))}]
        lappend aims [list $x $y $key [llength $points]]
    }
}
puts "Spares: [llength $aims] clusters in [llength [lsort -unique [lmap aim $aims {lindex $aim 2}]]] tiles"

# Note the rows, and what stands in each: cells other than fill, macros with their halos and
# every placement blockage, hard or soft
set row_height 0
set site_width 0
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
    set row_height [$box dy]
    set site_width [[$row getSite] getWidth]
}
set taken [dict create]
set fill [dict create]
proc take {y_min y_max x_min x_max} {
    global taken row_height
    set first [expr {$y_min - ($y_min % $row_height)}]
    for {set y $first} {$y < $y_max} {incr y $row_height} {
        dict lappend taken $y [list $x_min $x_max]
    }
}
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[is_fill $master]} {
        dict lappend fill [$box yMin] [list [$box xMin] [$box xMax] $inst]
    } elseif {[$master isBlock]} {
        take [expr {[$box yMin] - $halo}] [expr {[$box yMax] + $halo}] [expr {[$box xMin] - $halo}] [expr {[$box xMax] + $halo}]
    } else {
        take [$box yMin] [$box yMax] [$box xMin] [$box xMax]
    }
}
foreach box $keepouts {
    lassign $box x_min y_min x_max y_max
    take $y_min $y_max $x_min $x_max
}

# Return the free stretches of the rows inside a window, as {y x_min x_max orient}, on sites
proc free_stretches {x_min y_min x_max y_max} {
    global rows taken site_width row_height
    set found {}
    foreach row $rows {
        lassign $row y row_min row_max orient
        if {$y < $y_min || $y + $row_height > $y_max || $row_max <= $x_min || $row_min >= $x_max} continue
        set start [expr {max($x_min, $row_min)}]
        set start [expr {$row_min + int(ceil(double($start - $row_min) / $site_width)) * $site_width}]
        set limit [expr {min($x_max, $row_max)}]
        set busy [lsort -integer -index 0 [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]]
        foreach interval [concat $busy [list [list $limit $limit]]] {
            lassign $interval busy_min busy_max
            if {$busy_max <= $start} continue
            set end [expr {min($busy_min, $limit)}]
            set end [expr {$row_min + (($end - $row_min) / $site_width) * $site_width}]
            if {$end > $start} {
                lappend found [list $y $start $end $orient]
            }
            set start [expr {max($start, $busy_max)}]
            set start [expr {$row_min + int(ceil(double($start - $row_min) / $site_width)) * $site_width}]
            if {$start >= $limit} break
        }
    }
    return $found
}

# Pack cells of given widths into the stretches, each as near the aim as it goes. Return
# {x y orient} for each cell, or nothing when they do not fit.
proc pack {widths stretches aim_x aim_y} {
    global site_width
    set spots {}
    foreach width $widths {
        set best {}
        set best_index -1
        set index 0
        foreach stretch $stretches {
            lassign $stretch y start end orient
            if {$end - $start >= $width} {
                set x [expr {min(max($aim_x - $width / 2, $start), $end - $width)}]
                set x [expr {$start + (($x - $start) / $site_width) * $site_width}]
                set distance [expr {abs($x + $width / 2 - $aim_x) + abs($y - $aim_y)}]
                if {$best eq "" || $distance < [lindex $best 3]} {
                    set best [list $x $y $orient $distance]
                    set best_index $index
                }
            }
            incr index
        }
        if {$best_index < 0} {
            return {}
        }
        lassign $best x y orient
        lassign [lindex $stretches $best_index] y start end orient
        set stretches [lreplace $stretches $best_index $best_index \
            [list $y $start $x $orient] [list $y [expr {$x + $width}] $end $orient]]
        lappend spots [list $x $y $orient]
    }
    return $spots
}

# Build each cluster: tie cells first, so that they stand in its middle, then the kit. The
# cells are packed in this order or, where spare_widest_first is set, widest first.
set spare_masters {}
foreach {master count} $spare_kit {
    for {set copy 0} {$copy < $count} {incr copy} {
        lappend spare_masters $master
    }
}
proc tied_high {master pin} {
    global spare_tied_high
    foreach {pattern pins} $spare_tied_high {
        if {[string match $pattern $master] && $pin in $pins} {
            return 1
        }
    }
    return 0
}
set high_pins 0
set low_pins 0
foreach master_name $spare_masters {
    foreach mterm [[[ord::get_db] findMaster $master_name] getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
        if {[tied_high $master_name [$mterm getName]]} {
            incr high_pins
        } else {
            incr low_pins
        }
    }
}
set tie_highs [expr {($high_pins + $spare_tie_fanout - 1) / $spare_tie_fanout}]
set tie_lows [expr {($low_pins + $spare_tie_fanout - 1) / $spare_tie_fanout}]
set cluster_masters [concat [lrepeat $tie_highs $spare_tie_high] [lrepeat $tie_lows $spare_tie_low] $spare_masters]
set widths [lmap name $cluster_masters {[[ord::get_db] findMaster $name] getWidth}]
if {$spare_widest_first} {
    set order [lsort -integer -decreasing -indices $widths]
} else {
    set order [lsearch -all $widths *]
}
puts "Spares: $high_pins inputs tied high by $tie_highs and $low_pins tied low by $tie_lows tie cells a cluster"

# Return the unit that holds most of the registers within a tile's reach of a point
proc unit_near {x y} {
    global flops tile
    set units [dict create]
    foreach flop $flops {
        lassign $flop flop_x flop_y unit
        if {abs($flop_x - $x) + abs($flop_y - $y) <= $tile} {
            dict incr units $unit
        }
    }
    if {![dict size $units]} {
        return -
    }
    lindex [lsort -stride 2 -index 1 -integer -decreasing $units] 0
}

set clusters [open $reports/${spare_stem}_clusters.txt w]
puts $clusters "# Spare clusters (generated by $spare_script): cluster, aim x and y in um, tile column and row, logic cells of the tile, window in um, unit with most registers within a tile's distance"
set centres {}
set removed_fill {}
set spares {}
set number 0
foreach aim $aims {
    lassign $aim aim_x aim_y key tile_logic
    set name [format "%sc%02d" $spare_prefix $number]

    # Find room in a window that grows until the cluster fits
    set spots {}
    for {set window $spare_window} {$window <= $spare_window_limit} {set window [expr {$window + $spare_window_step}]} {
        set half [expr {round($window * $dbu / 2)}]
        set spots [pack [lmap index $order {lindex $widths $index}] [free_stretches [expr {$aim_x - $half}] \
            [expr {$aim_y - $half}] [expr {$aim_x + $half}] [expr {$aim_y + $half}]] $aim_x $aim_y]
        if {[llength $spots]} break
    }
    if {![llength $spots]} {
        error "spares: no room for cluster $name within $spare_window_limit um of ([expr {$aim_x / double($dbu)}], [expr {$aim_y / double($dbu)}])"
    }
    set placed [lrepeat [llength $widths] {}]
    foreach index $order spot $spots {
        lset placed $index $spot
    }
    set spots $placed

    # Place the cells and tie every input
    set high_nets {}
    set low_nets {}
    for {set index 0} {$index < $tie_highs} {incr index} {
        lappend high_nets [odb::dbNet_create $block ${name}_high$index]
    }
    for {set index 0} {$index < $tie_lows} {incr index} {
        lappend low_nets [odb::dbNet_create $block ${name}_low$index]
    }
    set high_used 0
    set low_used 0
    set index 0
    foreach master_name $cluster_masters spot $spots {
        lassign $spot x y orient
        set master [[ord::get_db] findMaster $master_name]
        regexp {^([A-Z0-9]+?)(x|xp)\d} $master_name -> type
        set inst [odb::dbInst_create $block $master [format "%s_%02d_%s" $name $index [string tolower $type]]]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        take $y [expr {$y + [$master getHeight]}] $x [expr {$x + [$master getWidth]}]
        lappend spares $inst

        # Take out the fill under the new cell
        set x_max [expr {$x + [$master getWidth]}]
        if {[dict exists $fill $y]} {
            set kept {}
            foreach entry [dict get $fill $y] {
                lassign $entry fill_min fill_max fill_inst
                if {$fill_min < $x_max && $x < $fill_max} {
                    lappend removed_fill [format "%s %s %.3f %.3f %s" [$fill_inst getName] \
                        [[$fill_inst getMaster] getName] [expr {$fill_min / double($dbu)}] \
                        [expr {$y / double($dbu)}] $name]
                    odb::dbInst_destroy $fill_inst
                } else {
                    lappend kept $entry
                }
            }
            dict set fill $y $kept
        }

        incr index
        if {$master_name eq $spare_tie_high} {
            [$inst findITerm H] connect [lindex $high_nets [expr {$index - 1}]]
            continue
        }
        if {$master_name eq $spare_tie_low} {
            [$inst findITerm L] connect [lindex $low_nets [expr {$index - 1 - $tie_highs}]]
            continue
        }
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
            if {[tied_high $master_name [$mterm getName]]} {
                $iterm connect [lindex $high_nets [expr {$high_used / $spare_tie_fanout}]]
                incr high_used
            } else {
                $iterm connect [lindex $low_nets [expr {$low_used / $spare_tie_fanout}]]
                incr low_used
            }
        }

    }
    puts $clusters [format "%s %.3f %.3f %d %d %d %.0f %s" $name [expr {$aim_x / double($dbu)}] [expr {$aim_y / double($dbu)}] \
        {*}$key $tile_logic $window [unit_near $aim_x $aim_y]]
    lappend centres [list $aim_x $aim_y]
    incr number
}
close $clusters

# Measure the distance from each logic cell outside the keep-outs to its nearest cluster
set distances {}
dict for {key points} $tiles {
    foreach point $points {
        lassign $point x y
        set nearest {}
        foreach centre $centres {
            set distance [expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}]
            if {$nearest eq "" || $distance < $nearest} {
                set nearest $distance
            }
        }
        lappend distances $nearest
    }
}
set distances [lsort -integer $distances]
puts [format "Spares: nearest cluster of a logic cell, Manhattan: median %.1f um, 95%% %.1f um, largest %.1f um" \
    [expr {[lindex $distances [expr {[llength $distances] / 2}]] / double($dbu)}] \
    [expr {[lindex $distances [expr {int(0.95 * [llength $distances])}]] / double($dbu)}] \
    [expr {[lindex $distances end] / double($dbu)}]]

# Stop if a cell that stood before moved, changed or lost its status
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $standing $name]} continue
    if {[dict get $standing $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]} {
        incr moved
        puts "Spares: [$inst getName] changed"
    }
}
set gone [expr {$cells_before - [llength $removed_fill] - ([llength [$block getInsts]] - [llength $spares])}]
if {$moved || $gone} {
    error "spares: $moved cells moved or changed and $gone are missing"
}
puts "Spares: no other cell moved"

# Count the result
set spare_area 0.0
foreach inst $spares {
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "Spares: %d spare cells, %.2f%% of %d logic cells, %.1f um^2" [llength $spares] \
    [expr {100.0 * [llength $spares] / $logic}] $logic $spare_area]
puts [format "Spares: utilization %.2f%% before, %.2f%% after" $utilization_before [utilization]]

# Timing ECO on the routed design

source flow/common.tcl
source flow/settings/global_place.tcl
source flow/settings/cts.tcl
source flow/settings/route.tcl
source flow/settings/finish.tcl
read_variant_settings
if {[info exists ::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)
}

read_db $build/10_final.odb
read_views 0
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_tree_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

# Write the timing of a stage: setup at SS, hold at FF, and the limits
proc report_stage {stem} {
    global reports report_paths
    report_tns -digits 1 > $reports/${stem}_timing.txt
    report_wns -digits 1 >> $reports/${stem}_timing.txt
    report_worst_slack -max -digits 1 >> $reports/${stem}_timing.txt
    report_worst_slack -min -digits 1 >> $reports/${stem}_timing.txt
    report_checks -path_delay max -corner SS -group_path_count $report_paths -format end >> $reports/${stem}_timing.txt
    report_checks -path_delay min -corner FF -group_path_count $report_paths -format end >> $reports/${stem}_timing.txt
    report_checks -path_delay max -corner SS -fields {slew cap fanout} -digits 1 > $reports/${stem}_worst.txt
    report_checks -path_delay min -corner FF -fields {slew cap fanout} -digits 1 >> $reports/${stem}_worst.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stem}_electrical.txt
}

# Time the design on the sign-off parasitics, one file a corner
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "build/signoff/$design/parasitics"}]
foreach corner {SS TT FF} {
    read_spef -corner $corner $parasitics/$corner.spef
}
if {[info exists port_reference_corners]} {
    add_corner_port_references $port_reference_corners
}
report_stage 11_eco_before

# Note where every cell stands and what it is, to find what the repair changes
set block [ord::get_db_block]
set standing [dict create]
foreach inst [$block getInsts] {
    dict set standing [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

# Repair with the fillers out of the way. Each repair runs only where timing fails, because
# hold repair also pads ends that already meet the margin.
remove_fillers
global_route -start_incremental
repair_design
if {[sta::worst_slack -max] < $eco_setup_margin} {
    repair_timing -setup -setup_margin $eco_setup_margin
}
if {[sta::worst_slack -min] < $eco_hold_margin} {
    repair_timing -hold -hold_margin $eco_hold_margin
}

# Bring in the SRAM clock pins that end the tree. The tree builder balances each SRAM's leaf
# buffer with the flops, but the leaf and its wire to the pin come after it, so an SRAM far down
# a channel can arrive after every flop and set the block's insertion alone. While the latest
# SRAM pin arrives after the latest flop, the tree buffer that drives its leaf takes the next
# size of the tree's cells.
if {[info exists eco_sram_clock_balance] && $eco_sram_clock_balance} {
    set flop_pins {}
    set sram_pins {}
    foreach pin [get_pins -hierarchical */clk] {
        if {[string match $sram_master_pattern [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend sram_pins $pin
        }
    }
    foreach pin [get_pins -hierarchical */CLK] {
        if {[string match *DF* [get_property [get_cells -of_objects $pin] ref_name]] &&
            [get_property $pin arrival_max_rise] ne ""} {
            lappend flop_pins $pin
        }
    }
    while {1} {
        set latest_flop [tcl::mathfunc::max {*}[lmap pin $flop_pins {get_property $pin arrival_max_rise}]]
        set late_pin [lindex [lsort -real -decreasing -index 1 [lmap pin $sram_pins {list $pin [get_property $pin arrival_max_rise]}]] 0]
        lassign $late_pin pin arrival
        puts [format "ECO: latest flop clock %.1f ps, latest SRAM clock %.1f ps at %s" $latest_flop $arrival [get_full_name $pin]]
        if {$arrival <= $latest_flop} {
            break
        }
        set leaf [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
        set leaf_input [get_pins -of_objects $leaf -filter "direction == input"]
        set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $leaf_input] -filter "direction == output"]]
        set size [lsearch $tree_buffers [get_property $driver ref_name]]
        if {$size < 0 || $size == [llength $tree_buffers] - 1} {
            puts "ECO: [get_full_name $driver] ([get_property $driver ref_name]) cannot grow, the SRAM stays latest"
            break
        }
        set bigger [lindex $tree_buffers [expr {$size + 1}]]
        puts "ECO: [get_full_name $driver] [get_property $driver ref_name] to $bigger"
        replace_cell $driver $bigger
    }
}

# Center the clock insertion on the sinks. The block's timing model gives the midpoint of the
# earliest and latest clk sink (registers and SRAM clock pins) as its insertion, and the top
# balances to it, so a few late branches pull it off the sinks' mean arrival. While that
# midpoint lies more than eco_clock_centre_margin ps after the mean, in the late arrivals (the
# slow corner) or in the early ones (the fast corner), each tree buffer on the clock paths of
# the eco_clock_centre_paths latest sinks, through their clock gates, is tried one size up and
# one size down among the tree's cells, and the one change that brings the midpoints nearest the
# means is kept, judged by the two midpoints' distances after their means together. The step
# stops when no change brings them nearer. Hold and setup are then repaired again where they
# fail.
proc clock_centre_offset {sinks} {
    set result {}
    set total 0.0
    foreach property {arrival_max_rise arrival_min_rise} {
        set earliest inf
        set latest -inf
        set sum 0.0
        foreach pin $sinks {
            set arrival [get_property $pin $property]
            set sum [expr {$sum + $arrival}]
            if {$arrival < $earliest} {
                set earliest $arrival
            }
            if {$arrival > $latest} {
                set latest $arrival
                set late_pin $pin
            }
        }
        set mean [expr {$sum / [llength $sinks]}]
        set offset [expr {($earliest + $latest) / 2.0 - $mean}]
        set total [expr {$total + max($offset, 0.0)}]
        if {$result eq "" || $offset > [lindex $result 0]} {
            set result [list $offset $earliest $latest $mean $late_pin $property]
        }
    }
    lappend result $total
}

if {[info exists eco_clock_centre_margin]} {
    set sinks [all_registers -clock clk -clock_pins]
    puts "ECO: [llength $sinks] clk sinks for the insertion's midpoint"
    for {set round 0} {1} {incr round} {
        lassign [clock_centre_offset $sinks] offset earliest latest mean late_pin property total
        puts [format "ECO: clk sinks by %s from %.1f to %.1f ps, mean %.1f ps, midpoint %+.1f ps from the mean, latest %s" \
            $property $earliest $latest $mean $offset [get_full_name $late_pin]]
        if {$offset <= $eco_clock_centre_margin} {
            break
        }
        if {$round == $eco_clock_centre_rounds} {
            puts "ECO: the midpoint stays [format %.1f $offset] ps from the mean after $round rounds"
            break
        }

        # The tree buffers on the clock paths of the latest sinks, through their clock gates, up
        # to the trunk's tap
        set late_pins [lrange [lsort -real -decreasing -index 1 \
            [lmap sink $sinks {list $sink [get_property $sink $property]}]] 0 [expr {$eco_clock_centre_paths - 1}]]
        set path {}
        foreach late $late_pins {
        set pin [lindex $late 0]
        while {1} {
            set driver_pin [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
            if {[llength $driver_pin] != 1} {
                break
            }
            set driver [get_cells -of_objects $driver_pin]
            set master [get_property $driver ref_name]
            if {[lsearch $tree_buffers $master] >= 0 || [get_property $driver is_buffer]} {
                # the taps and the SRAM leaf buffers are dont_touch and keep their size
                if {[lsearch $tree_buffers $master] >= 0 && ![[$block findInst [get_full_name $driver]] isDoNotTouch] &&
                    [get_full_name $driver] ni [lmap cell $path {get_full_name $cell}]} {
                    lappend path $driver
                }
                set pin [get_pins -of_objects $driver -filter "direction == input"]
            } elseif {[get_property $driver is_clock_gate]} {
                set pin [get_pins -of_objects $driver -filter "lib_pin_name == CLK"]
            } else {
                break
            }
        }
        }

        set best {}
        set best_total $total
        foreach driver $path {
            set master [get_property $driver ref_name]
            set size [lsearch $tree_buffers $master]
            foreach step {1 -1} {
                set trial [expr {$size + $step}]
                if {$trial < 0 || $trial >= [llength $tree_buffers]} {
                    continue
                }
                replace_cell $driver [lindex $tree_buffers $trial]
                set trial_total [lindex [clock_centre_offset $sinks] end]
                replace_cell $driver $master
                if {$trial_total < $best_total - 0.1} {
                    set best [list $driver [lindex $tree_buffers $trial]]
                    set best_total $trial_total
                }
            }
        }
        if {$best eq ""} {
            puts "ECO: no size of the [llength $path] tree buffers ahead of the [llength $late_pins] latest sinks brings the midpoint nearer"
            break
        }
        lassign $best driver master
        puts [format "ECO: %s %s to %s, midpoints %.1f ps after the means together" [get_full_name $driver] \
            [get_property $driver ref_name] $master $best_total]
        replace_cell $driver $master
    }
    if {[sta::worst_slack -max] < $eco_setup_margin} {
        repair_timing -setup -setup_margin $eco_setup_margin
    }
    if {[sta::worst_slack -min] < $eco_hold_margin} {
        repair_timing -hold -hold_margin $eco_hold_margin
    }
}

# Legalize with the unchanged cells locked, so that only new and resized cells move
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $standing $name] || [lindex [dict get $standing $name] 0] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $standing $name]} {
        lassign [dict get $standing $name] master location status
        $inst setPlacementStatus $status
        if {[$inst getLocation] ne $location && $inst ni $changed} {
            lappend changed $inst
        }
    }
}
puts "ECO: [llength $changed] cells new, resized or moved"

# Refill the rows, then take up the wires of every net whose pins changed or moved
filler_placement $fill_cells
connect_supplies
set nets [dict create]
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set nets [$net getName] $net
        }
    }
}
dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "ECO: [dict size $nets] nets to route again"
global_route -end_incremental -congestion_report_file $reports/11_eco_congestion.rpt

# Route the changed nets in detail
set threads [thread_count]
set_thread_count $route_threads
detailed_route -output_drc $reports/11_eco_drc.rpt -droute_end_iter $route_iterations \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1] \
    -verbose 1
set_thread_count $threads
filler_placement $gap_fill_cells
connect_supplies
check_placement -verbose
check_supplies

# Write the database and DEF before extraction, then the netlist and the GDS
save_stage 11_eco
write_verilog $build/11_eco.v
set lefs [concat $tech_lef $cell_lefs $macro_lefs]
exec klayout -zz -r flow/gds_merge.py -rd def_file=$build/11_eco.def -rd tech=$klayout_tech \
    -rd lefs=$lefs -rd gds=$cell_gds_files -rd allow_empty=[join $empty_cells |] \
    -rd out=$build/11_eco.gds >@ stdout 2>@ stderr

# Time the result on its own extraction
dict for {layer ohms} $cut_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/11_eco.spef
read_spef $build/11_eco.spef
report_stage 11_eco

# Functional ECO on the released layout

source flow/common.tcl
source flow/settings/global_place.tcl
source flow/settings/cts.tcl
source flow/settings/route.tcl
source flow/settings/finish.tcl
if {[info exists ::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)
}

read_db $build/release/11_eco.odb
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

# Time the release on its sign-off parasitics
foreach corner {SS TT FF} {
    read_spef -corner $corner $build/release/parasitics/$corner.spef
}
report_stage 12_eco_before

# Note where every cell stands, to lock the unchanged ones later
set block [ord::get_db_block]
set standing [dict create]
foreach inst [$block getInsts] {
    dict set standing [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
set cells_before [llength [$block getInsts]]

remove_fillers
global_route -start_incremental

# Read the patch: new cells, and the nets whose loads move to a gated copy
source $build/eco_patch.tcl

# Find a net of the layout, or make one of the patch's own
proc patch_net {name} {
    global block
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        if {![string match eco_* $name]} {
            error "patch: the layout has no net $name"
        }
        set net [odb::dbNet_create $block $name]
    }
    return $net
}

# Note the loads of each gated net before the patch adds its own
set moving {}
foreach {name gated} $eco_moves {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "patch: the layout has no net $name"
    }
    if {[llength [$net getBTerms]]} {
        error "patch: $name drives a port, which this script does not move"
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    lappend moving $gated $loads
}

# Add the new cells
set added {}
foreach entry $eco_cells {
    lassign $entry name master_name connections
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "patch: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    foreach {pin net_name} $connections {
        [$inst findITerm $pin] connect [patch_net $net_name]
    }
    lappend added $inst
}

# Move the loads to the gated nets
set moved_loads 0
foreach {gated loads} $moving {
    set net [patch_net $gated]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
        incr moved_loads
    }
}
puts "ECO: [llength $added] cells added, [expr {[llength $moving] / 2}] nets gated, $moved_loads loads moved"

# No released cell loses its loads, so none is removed
set channel [open $reports/12_eco_removed.txt w]
close $channel

# Place each new cell at the mean of the pins that it connects to, in passes, because a cell
# between two new cells has no placed neighbor until they are placed
set unplaced $added
for {set pass 0} {$pass < 20 && [llength $unplaced]} {incr pass} {
    set waiting {}
    foreach inst $unplaced {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE"} continue
                lassign [$other_inst getLocation] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs] == 0} {
            lappend waiting $inst
            continue
        }
        set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
        set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    set unplaced $waiting
}
if {[llength $unplaced]} {
    error "ECO: [llength $unplaced] new cells touch no placed cell"
}

# Lock the unchanged cells while repair and legalization run, so that only new and resized
# cells move, then give every released cell its status back
proc lock_released {} {
    global block standing
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $standing $name] && [$inst getPlacementStatus] eq "PLACED" &&
            [lindex [dict get $standing $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
        }
    }
}
proc unlock_released {} {
    global block standing
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $standing $name]} {
            $inst setPlacementStatus [lindex [dict get $standing $name] 2]
        }
    }
}
lock_released
detailed_placement

# Repair the patch on placement parasitics. Every released cell is dont_touch, and so is
# every net but those at the patch's pins, because the release's own paths sit under the
# setup margin below and repair would otherwise buffer them across the die.
estimate_parasitics -placement
report_stage 12_eco_placed
set_dont_touch [get_cells *]
unset_dont_touch [get_cells eco_*]
set_dont_touch [get_nets *]
unset_dont_touch [get_nets -of_objects [get_cells eco_*]]
repair_design

# Leave setup margin for the routes, which placement parasitics do not foresee
set placed_setup_margin 40
if {[sta::worst_slack -max] < $placed_setup_margin} {
    repair_timing -setup -setup_margin $placed_setup_margin
}
if {[sta::worst_slack -min] < $eco_hold_margin} {
    repair_timing -hold -hold_margin $eco_hold_margin
}
report_stage 12_eco_repaired
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]
detailed_placement
unlock_released
check_placement -verbose

# List what changed against the release: new, resized and moved cells
set changed {}
set resized 0
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $standing $name]} {
        lappend changed $inst
        continue
    }
    lassign [dict get $standing $name] master location status
    if {$master ne [[$inst getMaster] getName]} {
        lappend changed $inst
        incr resized
    } elseif {$location ne [$inst getLocation]} {
        lappend changed $inst
        incr moved
        if {$moved <= 5} {
            puts "ECO: moved [$inst getName] ([[$inst getMaster] getName], $status) from $location to [$inst getLocation]"
        }
    }
}
puts "ECO: [llength $changed] cells new, resized or moved ($resized resized, $moved moved)"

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
global_route -end_incremental -congestion_report_file $reports/12_eco_congestion.rpt
estimate_parasitics -global_routing
report_stage 12_eco_global_route

# Route the changed nets in detail
set threads [thread_count]
set_thread_count $route_threads
detailed_route -output_drc $reports/12_eco_drc.rpt -droute_end_iter $route_iterations \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1] \
    -verbose 1
set_thread_count $threads
filler_placement $gap_fill_cells
connect_supplies
check_placement -verbose
check_supplies
save_stage 12_eco
write_verilog $build/12_eco.v
set lefs [concat $tech_lef $cell_lefs $macro_lefs]
exec klayout -zz -r flow/gds_merge.py -rd def_file=$build/12_eco.def -rd tech=$klayout_tech \
    -rd lefs=$lefs -rd gds=$cell_gds_files -rd allow_empty=[join $empty_cells |] \
    -rd out=$build/12_eco.gds >@ stdout 2>@ stderr
puts "ECO: [llength [$block getInsts]] cells against $cells_before before, fill included"

# Time the result on its own extraction
dict for {layer ohms} $cut_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/12_eco.spef
read_spef $build/12_eco.spef
report_stage 12_eco

# Routing

source flow/common.tcl
source flow/settings/global_place.tcl
source flow/settings/cts.tcl
source flow/settings/route.tcl
read_variant_settings
if {[info exists ::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)
}

read_db $build/7_cts.odb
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
    report_clock_skew -digits 1 > $reports/${stem}_skew.txt
}

# Route globally and stop on overflow, keeping the congestion report
if {[catch {global_route -congestion_report_file $reports/8_congestion.rpt} message]} {
    error "global routing overflows, see $reports/8_congestion.rpt: $message"
}

# Repair on the global routes, then legalize and reroute what moved
estimate_parasitics -global_routing
if {[info exists port_reference_corners]} {
    add_corner_port_references $port_reference_corners
}
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
connect_supplies
global_route -end_incremental -congestion_report_file $reports/8_congestion.rpt

# Stop before detailed routing while setup is still far from met
estimate_parasitics -global_routing
report_stage 8_global_route
save_stage 8_global_route
set setup_slack [sta::worst_slack -max]
if {$setup_slack < $route_setup_limit} {
    error "setup misses by [format %.1f [expr {-$setup_slack}]] ps on the global routes, see $reports/8_global_route_worst.txt"
}

# Fill the rows before detailed routing, so that the router sees the M1 shapes of the decaps
filler_placement $fill_cells
connect_supplies

# Route in detail
set threads [thread_count]
set_thread_count $route_threads
detailed_route -output_drc $reports/9_route_drc.rpt -droute_end_iter $route_iterations \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1] \
    -verbose 1
set_thread_count $threads

# Check antennas, for which ASAP7's LEF has no rules yet
check_antennas -report_file $reports/9_antenna.txt

# Write the routed database and DEF before any extraction, which drops the router's patches
save_stage 9_route

# Time the routed design on extracted wires
dict for {layer ohms} $cut_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/9_route.spef
read_spef $build/9_route.spef
report_stage 9_route

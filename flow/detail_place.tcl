# Detailed placement

source flow/common.tcl
source flow/settings/floorplan.tcl
source flow/settings/global_place.tcl
source flow/settings/detail_place.tcl
source flow/settings/spares.tcl
read_variant_settings

read_db $build/5_stitch.odb
read_views 0
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

# Buffer the scan nets that stitching made long, repair setup at SS, then legalize
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement

# Repair again what legalization moved, and legalize the new cells
estimate_parasitics -placement
repair_timing -setup
repair_design
connect_supplies
detailed_placement
optimize_mirroring

# Add the spare clusters of a layout that carries them from placement on
if {$spares_at_placement} {
    source flow/place_spares.tcl
}
check_placement -verbose

check_endpoints
check_macros
check_supplies

# Report the placed timing, setup at SS and hold at FF, with ideal clocks
estimate_parasitics -placement
report_design_area > $reports/6_place_area.txt
report_cell_usage > $reports/6_place_cells.txt
report_tns -digits 1 > $reports/6_place_timing.txt
report_wns -digits 1 >> $reports/6_place_timing.txt
report_worst_slack -max -digits 1 >> $reports/6_place_timing.txt
report_worst_slack -min -digits 1 >> $reports/6_place_timing.txt
report_checks -path_delay max -corner SS -group_path_count $report_paths -format end >> $reports/6_place_timing.txt
report_checks -path_delay min -corner FF -group_path_count $report_paths -format end >> $reports/6_place_timing.txt
report_checks -path_delay max -corner SS -fields {slew cap fanout} -digits 1 > $reports/6_place_worst.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_place_electrical.txt

save_stage 6_place
write_verilog $build/6_place.v

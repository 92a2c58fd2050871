# Global placement

source flow/common.tcl
source flow/settings/global_place.tcl

read_db $build/3_scan.odb
read_views 0
read_constraints
check_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

# Buffer every port that switches, scan_en too
buffer_ports -inputs -outputs -buffer_cell $port_buffer

global_placement -timing_driven -routability_driven -density $place_density

# Buffer long and heavily loaded nets, the scan enable among them
estimate_parasitics -placement
repair_design
connect_supplies

# Stop on what the sign-off checks would refuse. The cells are not yet on rows, so the grid is
# checked as at the floorplan.
check_endpoints
check_macros
check_supplies 0

report_design_area
report_worst_slack -max > $reports/4_global_place_slack.txt
save_stage 4_global_place

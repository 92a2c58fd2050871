# Hand-off view load

source flow/platform.tcl

set views $::env(VIEWS)
set corner $::env(CORNER)
set mode $::env(MODE)
set work $::env(WORK)

# Read the abstract beside the kit's views
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $views/potomac.lef
puts "check: abstract read"

# Read the corner's cells and the block model
foreach file [corner_libs $corner] {
    read_liberty $file
}
read_liberty $views/potomac_$corner.lib
puts "check: model [get_name [get_libs potomac_$corner]] read"

# Link a top that holds the block alone
read_verilog $work/top.v
link_design potomac_top
set block_inst [get_cells block]
puts "check: linked, block cell [get_property $block_inst ref_name] with [llength [get_pins block/*]] pins"

# Time the ports through the model with the corner's own constraints. The model carries the
# block's insertion delay as clock tree path arcs, which count only on a propagated clock.
read_sdc $work/top_${mode}_$corner.sdc
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
report_checks -path_delay max -format end -group_path_count 3 -digits 2
report_checks -path_delay min -format end -group_path_count 3 -digits 2
puts "check: clock pin slew [get_property [get_pins block/clk] slew_max_rise] ps"
puts "check: done"

# Final database of the metal-only fix

source flow/common.tcl
source flow/settings/global_place.tcl
source flow/settings/cts.tcl
source flow/settings/route.tcl
source flow/settings/finish.tcl
source flow/settings/metal.tcl
source flow/metal_timing.tcl

read_views
read_def $build/14_metal_spliced.def
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source $build/14_metal_nets.tcl
set block [ord::get_db_block]

check_placement -verbose
check_supplies

# Check the rules around the changed nets, with every net as it stands in the layout
set boxes {}
foreach name [concat $metal_routed [dict keys $metal_branches]] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        lappend boxes [$wire getBBox]
    }
}
set margin [expr {2 * [$block getDbUnitsPerMicron]}]
set area [list [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] - $margin}] \
    [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] - $margin}] \
    [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] + $margin}] \
    [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]] + $margin}]]
drt::check_drc -output_file $reports/14_metal_drc_final.rpt -box $area
set channel [open $reports/14_metal_drc_final.rpt]
set violations [regexp -all -line {^violation type:} [read $channel]]
close $channel
puts "Metal: $violations rule violations around the changed nets, in {$area}"
if {$violations} {
    error "metal: $violations rule violations around the changed nets, see $reports/14_metal_drc_final.rpt"
}

save_stage 14_metal
write_verilog $build/14_metal.v
set lefs [concat $tech_lef $cell_lefs $macro_lefs]
exec klayout -zz -r flow/gds_merge.py -rd def_file=$build/14_metal.def -rd tech=$klayout_tech \
    -rd lefs=$lefs -rd gds=$cell_gds_files -rd allow_empty=[join $empty_cells |] \
    -rd out=$build/14_metal.gds >@ stdout 2>@ stderr

# Time the result on its own extraction
dict for {layer ohms} $cut_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/14_metal.spef
read_spef $build/14_metal.spef
set slacks [write_patch_timing $reports/14_metal_timing.txt "Slack in ps on extracted wires, after routing" \
    $metal_spares $metal_released_slacks]
puts "Metal: routed design, setup and hold at SS and FF: $slacks ps (release 1.2 $metal_released_slacks ps)"
report_checks -path_delay max -corner SS -group_path_count $report_paths -format end >> $reports/14_metal_timing.txt
report_checks -path_delay min -corner FF -group_path_count $report_paths -format end >> $reports/14_metal_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/14_metal_electrical.txt

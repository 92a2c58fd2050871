# Clock tree

source flow/common.tcl
source flow/settings/global_place.tcl
source flow/settings/cts.tcl
if {[info exists ::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)
}

read_db $build/6_place.odb
read_views 0
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_tree_layers
set_wire_rc -clock -layer $clock_wire_layer

# Free the clock cells, which the platform keeps from synthesis and repair
unset_dont_use [lsort -unique [concat $tree_buffers $trunk_buffer $sram_leaf_buffer]]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Return the row point nearest to a point, both in microns
proc nearest_row_point {x y} {
    global block dbu
    set best {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set row_x [expr {min(max(round($x * $dbu), [$box xMin]), [$box xMax] - 2000)}]
        set row_y [$box yMin]
        set distance [expr {abs($row_x - $x * $dbu) + abs($row_y - $y * $dbu)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance [expr {double($row_x) / $dbu}] [expr {double($row_y) / $dbu}]]
        }
    }
    lrange $best 1 2
}

# Keep a net on a range of layers where the router can be told so
proc keep_on_layers {net layers} {
    if {[info commands restrict_net_layers] ne ""} {
        restrict_net_layers $net $layers
    }
}

# Give every SRAM clock pin a leaf buffer of its own on the row nearest the pin, so that the
# tree builder balances the pin with the flops. dont_touch keeps the builder from taking it out
# again, and skipping its output net keeps the builder from putting a second buffer behind it.
set sram_leaves {}
foreach inst [$block getInsts] {
    if {![string match $sram_master_pattern [[$inst getMaster] getName]]} continue
    set box [[$inst findITerm clk] getBBox]
    set location [nearest_row_point [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    set name [string map {\\ "" [ _ ] "" . _} [$inst getName]]_clock
    set buffer [insert_buffer -buffer_cell $sram_leaf_buffer -load_pins [get_pins [$inst getName]/clk] \
        -location $location -buffer_name $name -net_name $name]
    set_dont_touch $buffer
    set leaf [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
    keep_on_layers $leaf $sram_leaf_layers
    lappend sram_leaves $leaf
}
set_cts_config -skip_nets $sram_leaves
puts "Clock tree: [llength $sram_leaves] SRAM leaf buffers"

# End the trunk at the die centre, or at the nearest row where a macro covers it. The tree
# builder drives the trunk from a root buffer at the clk pin and builds the balanced tree
# below the centre buffer.
set die [$block getDieArea]
set centre [nearest_row_point [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}] \
    [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]]
set trunk_end [insert_buffer -buffer_cell $trunk_buffer -net clk -location $centre \
    -buffer_name clock_trunk -net_name clock_centre]
set_dont_touch $trunk_end
keep_on_layers [get_nets -of_objects [get_pins -of_objects $trunk_end -filter "direction == input"]] $trunk_layers
puts "Clock tree: trunk ends at $centre um"
detailed_placement

# Build the trees of clk and hclk
set tree_options [list -buf_list $tree_buffers -root_buf $tree_root_buffer]
if {[info commands clock_tree_limits] ne ""} {
    lappend tree_options {*}[clock_tree_limits $tree_max_skew $tree_max_slew]
}
clock_tree_synthesis {*}$tree_options
report_clock_skew -digits 1 > $reports/7_cts_skew.txt

# Time the ports against the tree from here on
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_wire_layer

# Repair setup, then hold. Setup binds at SS and hold at FF. scan_en is left free, so the
# shift paths into SI and SE get hold repair too.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $cts_hold_margin
detailed_placement
connect_supplies
check_placement -verbose

check_macros
check_supplies

# Report the tree and its timing
estimate_parasitics -placement
report_clock_skew -digits 1 >> $reports/7_cts_skew.txt
report_design_area > $reports/7_cts_area.txt
report_tns -digits 1 > $reports/7_cts_timing.txt
report_wns -digits 1 >> $reports/7_cts_timing.txt
report_worst_slack -max -digits 1 >> $reports/7_cts_timing.txt
report_worst_slack -min -digits 1 >> $reports/7_cts_timing.txt
report_checks -path_delay max -corner SS -group_path_count $report_paths -format end >> $reports/7_cts_timing.txt
report_checks -path_delay min -corner FF -group_path_count $report_paths -format end >> $reports/7_cts_timing.txt
report_checks -path_delay max -corner SS -fields {slew cap fanout} -digits 1 > $reports/7_cts_worst.txt
report_checks -path_delay min -corner FF -fields {slew cap fanout} -digits 1 >> $reports/7_cts_worst.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_cts_electrical.txt

save_stage 7_cts

# Clock tree

source flow/common.tcl
source flow/settings/global_place.tcl
source flow/settings/cts.tcl

read_db $build/6_place.odb
read_views 0
read_constraints
if {[info exists ::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)
}
if {[info exists ::env(SLVT)] && $::env(SLVT)} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
    foreach corner {SS TT FF} {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_SLVT_${corner}_nldm_220122.lib.gz
    }
    set tree_buffers [string map {_L _SL} $tree_buffers]
    set tree_root_buffer [string map {_L _SL} $tree_root_buffer]
    set trunk_buffer [string map {_L _SL} $trunk_buffer]
    set sram_leaf_buffer [string map {_L _SL} $sram_leaf_buffer]
    set_dont_use {*_SL}
    unset_dont_use [concat $tree_buffers $trunk_buffer $sram_leaf_buffer]
}
set_routing_layers -signal $signal_layers -clock $clock_tree_layers
set_wire_rc -clock -layer $clock_wire_layer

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

# Return the centre of a pin's shape in microns
proc pin_centre {iterm} {
    global dbu
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

create_ndr -name clock_wide -width $wide_clock_width -spacing $wide_clock_spacing

# Give every SRAM clock pin a leaf buffer of its own, so that the tree balances the pin with
# the flops. dont_touch keeps the tree builder from taking the buffer out again.
set sram_leaves {}
foreach inst [$block getInsts] {
    if {![string match $sram_master_pattern [[$inst getMaster] getName]]} continue
    set location [nearest_row_point {*}[pin_centre [$inst findITerm clk]]]
    set name [string map {\\ "" [ _ ] "" . _} [$inst getName]]_clock
    set buffer [insert_buffer -buffer_cell $sram_leaf_buffer -load_pins [get_pins [$inst getName]/clk] \
        -location $location -buffer_name $name -net_name $name]
    set_dont_touch $buffer
    lappend sram_leaves [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
}
puts "Clock tree: [llength $sram_leaves] SRAM leaf buffers"

# The bottom macros of the store have no row within 80 um of their clock pins, so their leaf
# wires run the length of the store channel. Wide upper-layer wires keep the edge at the pin
# sharp.
foreach net $sram_leaves {
    assign_ndr -ndr clock_wide -net [get_full_name $net]
    if {[info commands restrict_net_layers] ne ""} {
        restrict_net_layers $net $sram_leaf_layers
    }
}

# Put the end of the trunk at the die centre. The tree builder drives the trunk from a root
# buffer at the clk pin and builds the balanced tree below the centre buffer.
set die [$block getDieArea]
set centre [nearest_row_point [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}] \
    [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]]
set trunk_end [insert_buffer -buffer_cell $trunk_buffer -net clk -location $centre \
    -buffer_name clock_trunk_end -net_name clock_centre]
set_dont_touch $trunk_end
set trunk_net [get_nets -of_objects [get_pins -of_objects $trunk_end -filter "direction == input"]]
assign_ndr -ndr clock_wide -net [get_full_name $trunk_net]
if {[info commands restrict_net_layers] ne ""} {
    restrict_net_layers $trunk_net $trunk_layers
}
detailed_placement

# Build the trees of clk and hclk
clock_tree_synthesis -buf_list $tree_buffers -root_buf $tree_root_buffer \
    -max_skew $tree_max_skew -max_slew $tree_max_slew {*}[expr {[info exists ::env(CTS_EXTRA)] ? $::env(CTS_EXTRA) : ""}]
report_clock_skew -digits 1 > $reports/7_cts_skew.txt

# Time the ports against the tree from here on
set ::clock_tree_built 1
read_constraints
if {[info exists ::env(SLVT)] && $::env(SLVT)} { set_dont_use {*_SL} }
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_wire_layer

# Repair setup, then hold. Setup binds at SS and hold at FF, and the scan paths of the
# shift mode are timed too, because scan_en is left free.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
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
foreach corner {SS FF} {
    report_checks -path_delay max -corner $corner -group_path_count $report_paths -format end >> $reports/7_cts_timing.txt
    report_checks -path_delay min -corner $corner -group_path_count $report_paths -format end >> $reports/7_cts_timing.txt
}
report_checks -path_delay max -corner SS -fields {slew cap fanout} -digits 1 > $reports/7_cts_worst.txt
report_checks -path_delay min -corner FF -fields {slew cap fanout} -digits 1 >> $reports/7_cts_worst.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_cts_electrical.txt

save_stage 7_cts

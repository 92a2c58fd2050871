# Clock tree

source flow/common.tcl
source flow/settings/global_place.tcl
source flow/settings/cts.tcl
read_variant_settings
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

# Split the trunk into one tap above each bay of SRAMs, on the edge where their clock pins lie.
# Every load of clk goes to the tap of the bay that its x falls in, with the edges half-way
# between neighbouring bays, and the tree builder balances the taps against each other.
set bays {}
foreach {bay pattern} $clock_bays {
    set x1 {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] || ![string match $pattern [$inst getName]]} continue
        set box [$inst getBBox]
        if {$x1 eq ""} {
            lassign [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]] x1 x2 y1 y2
        }
        set x1 [expr {min($x1, [$box xMin])}]
        set x2 [expr {max($x2, [$box xMax])}]
        set y1 [expr {min($y1, [$box yMin])}]
        set y2 [expr {max($y2, [$box yMax])}]
    }
    if {$x1 eq ""} {
        error "no macro matches $pattern for the $bay clock tap"
    }
    lappend bays [list $bay $x1 $x2 $y2 $y1]
}
set bays [lsort -integer -index 1 $bays]

set edges {}
foreach west [lrange $bays 0 end-1] east [lrange $bays 1 end] {
    lappend edges [expr {([lindex $west 2] + [lindex $east 1]) / 2}]
}
foreach bay $bays {
    set tap_loads([lindex $bay 0]) {}
}
# With sram_pin_taps set, the clock pins that lie on the lower edge of their SRAM (SRAMs
# flipped to face their data pins up) go to a second tap of their bay, under its macros, so that
# the tree does not reach them from the tap above the bay around the macros.
set low_taps {}
foreach pin [get_pins -of_objects [get_nets clk] -filter "direction == input"] {
    set box [[$block findITerm [get_full_name $pin]] getBBox]
    set x [$box xCenter]
    set index 0
    while {$index < [llength $edges] && $x >= [lindex $edges $index]} {
        incr index
    }
    lassign [lindex $bays $index] name x1 x2 y2 y1
    set inst [[$block findITerm [get_full_name $pin]] getInst]
    if {[info exists sram_pin_taps] && $sram_pin_taps &&
        [string match $sram_master_pattern [[$inst getMaster] getName]] &&
        [$box yCenter] < [[$inst getBBox] yCenter]} {
        if {$name ni $low_taps} {
            lappend low_taps $name
            set low_loads($name) {}
        }
        lappend low_loads($name) $pin
        continue
    }
    lappend tap_loads($name) $pin
}

foreach bay $bays {
    lassign $bay name x1 x2 y2 y1
    set location [nearest_row_point [expr {($x1 + $x2) / 2.0 / $dbu}] [expr {double($y2) / $dbu + $tap_clearance}]]
    set tap [insert_buffer -buffer_cell $trunk_buffer -load_pins $tap_loads($name) -location $location \
        -buffer_name clock_$name -net_name clock_$name]
    set_dont_touch $tap
    puts "Clock tree: $name tap at $location um drives [llength $tap_loads($name)] loads"
    if {$name in $low_taps} {
        set location [nearest_row_point [expr {($x1 + $x2) / 2.0 / $dbu}] [expr {double($y1) / $dbu - $tap_clearance}]]
        set tap [insert_buffer -buffer_cell $trunk_buffer -load_pins $low_loads($name) -location $location \
            -buffer_name clock_${name}_low -net_name clock_${name}_low]
        set_dont_touch $tap
        puts "Clock tree: $name low tap at $location um drives [llength $low_loads($name)] SRAM clock pins"
    }
}
keep_on_layers [get_nets clk] $trunk_layers

# Give every SRAM clock pin a leaf buffer of its own on the row nearest the pin, so that the
# tree builder balances the pin with the flops. dont_touch keeps the builder from taking it out
# again, and skipping its output net keeps the builder from putting a second buffer behind it.
set sram_leaves {}
set leaf_pins {}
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
    lappend leaf_pins [get_full_name $buffer] [list [$box xCenter] [$box yCenter]]
}
set_cts_config -skip_nets $sram_leaves
puts "Clock tree: [llength $sram_leaves] SRAM leaf buffers"
detailed_placement

# Stop when legalization has pushed a leaf buffer away from its SRAM clock pin
foreach {name pin} $leaf_pins {
    set box [[$block findInst $name] getBBox]
    set distance [expr {(abs([$box xCenter] - [lindex $pin 0]) + abs([$box yCenter] - [lindex $pin 1])) / double($dbu)}]
    if {$distance > $sram_leaf_reach} {
        error [format "leaf buffer %s stands %.1f um from its SRAM clock pin" $name $distance]
    }
}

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
if {[info exists port_reference_corners]} {
    add_corner_port_references $port_reference_corners
}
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

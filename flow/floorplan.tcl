# Floorplan

source flow/common.tcl
source flow/settings/floorplan.tcl
read_variant_settings

read_views
read_verilog $::env(NETLIST)
link_design $design
read_constraints
check_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Size the core from the synthesized area, with the flops already counted as scan flops
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
    if {[string match DFFHQN* [$master getName]]} {
        incr flops
    }
}
set plain [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L]
set scan [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L]
set scan_area [expr {$flops * ([$scan getWidth] - [$plain getWidth]) * double([$plain getHeight]) / $dbu / $dbu}]
set core_area [expr {($cell_area + $scan_area + $spare_area + $macro_area) / $utilization}]
set core_height [expr {sqrt($core_area / $aspect_ratio)}]
set core_width [expr {$core_area / $core_height}]

# Snap the core to rows and sites
set row_height 0.27
set site_width 0.054
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
puts [format "Floorplan: cells %.0f um2, scan %.0f um2 on %d flops, spares %.0f um2, macros %.0f um2" \
    $cell_area $scan_area $flops $spare_area $macro_area]
puts [format "Floorplan: %.0f%% gives a core of %.2f x %.2f um" [expr {100 * $utilization}] $core_width $core_height]

# Keep the outline fixed at RTL freeze, and report the utilization that it now gives
set core_width $frozen_core_width
set core_height $frozen_core_height
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "Floorplan: core %.2f x %.2f um, die %.2f x %.2f um, %.1f%% of the core" $core_width $core_height $die_width $die_height \
    [expr {100 * ($cell_area + $scan_area + $spare_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Drop the rows on the core's edges, whose outer rails lie half outside the core where no
# strap can reach them
set core [$block getCoreArea]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == [$core yMin] || [$box yMax] == [$core yMax]} {
        odb::dbRow_destroy $row
    }
}

# Find the macros of one group, in name order
proc macros_of {master pattern count} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found [$inst getName]
        }
    }
    if {[llength $found] != $count} {
        error "expected $count instances of $master matching $pattern, found [llength $found]"
    }
    return [lsort -dictionary $found]
}

set capture [macros_of $capture_master $capture_pattern 6]
set memory_a [macros_of $working_master $memory_a_pattern 2]
set memory_b [macros_of $working_master $memory_b_pattern 2]
set store [macros_of $working_master $store_pattern 4]

set capture_master_db [[ord::get_db] findMaster $capture_master]
set working_master_db [[ord::get_db] findMaster $working_master]
set narrow_width [expr {double([$capture_master_db getWidth]) / $dbu}]
set narrow_height [expr {double([$capture_master_db getHeight]) / $dbu}]
set wide_width [expr {double([$working_master_db getWidth]) / $dbu}]
set wide_height [expr {double([$working_master_db getHeight]) / $dbu}]

# Share the width that the bays leave over between the four gaps where macros stand back to back
set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]
set used [expr {6 * $narrow_width + 3 * $capture_channel + 4 * $wide_width + $butterfly_channel + $store_channel}]
set back_gap [expr {($core_width - $used) / 4}]
if {$back_gap < 2 * $macro_halo} {
    error [format "the three bays need %.1f um of the core's %.1f um" [expr {$used + 8 * $macro_halo}] $core_width]
}
puts [format "Floorplan: %.2f um between macros that stand back to back" $back_gap]

# Keep global placement off the pins along a channel, leaving room for the buffers that
# repair adds there later
proc soft_blockage {x1 y1 x2 y2} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set blockage [odb::dbBlockage_create [ord::get_db_block] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
    $blockage setSoft
}

# West bay: capture SRAMs upright on the south edge, in mirrored pairs facing a pin channel
set west_orientation [expr {$capture_pins_north ? "R180" : "MY"}]
set east_orientation [expr {$capture_pins_north ? "MX" : "R0"}]
set capture_bottom [expr {$core_bottom + $capture_lift}]
set x $core_left
for {set pair 0} {$pair < 3} {incr pair} {
    place_macro -macro_name [lindex $capture [expr {2 * $pair}]] -location [list $x $capture_bottom] -orientation $west_orientation
    set channel_left [expr {$x + $narrow_width}]
    set x [expr {$channel_left + $capture_channel}]
    place_macro -macro_name [lindex $capture [expr {2 * $pair + 1}]] -location [list $x $capture_bottom] -orientation $east_orientation
    set x [expr {$x + $narrow_width + $back_gap}]
}

# Center bay: memory A mirrored on the west, memory B on the east, facing the butterfly channel
set upper [expr {$core_bottom + $wide_height + $stack_gap}]
set stack_top [expr {$upper + $wide_height}]
foreach name $memory_a y [list $core_bottom $upper] {
    place_macro -macro_name $name -location [list $x $y] -orientation MY
}
set channel_left [expr {$x + $wide_width}]
set butterfly_left $channel_left
set x [expr {$channel_left + $butterfly_channel}]
foreach name $memory_b y [list $core_bottom $upper] {
    place_macro -macro_name $name -location [list $x $y] -orientation R0
}
soft_blockage $channel_left $core_bottom [expr {$channel_left + $pin_keepout}] $stack_top
soft_blockage [expr {$x - $pin_keepout}] $core_bottom $x $stack_top

# East bay: per-tone store in two columns facing a narrow pin channel, flush with the east edge
set x [expr {$core_right - 2 * $wide_width - $store_channel}]
foreach name [lrange $store 0 1] y [list $core_bottom $upper] {
    place_macro -macro_name $name -location [list $x $y] -orientation MY
}
set channel_left [expr {$x + $wide_width}]
set x [expr {$channel_left + $store_channel}]
foreach name [lrange $store 2 3] y [list $core_bottom $upper] {
    place_macro -macro_name $name -location [list $x $y] -orientation R0
}
soft_blockage $channel_left $core_bottom $x $stack_top
check_macros

# Block placement in each macro's halo and in the gaps between macros that are too narrow for
# rows, so that global placement leaves no cell where legalization would have to move it far
proc block_around_macros {halo limit} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set halo [expr {round($halo * $dbu)}]
    set limit [expr {round($limit * $dbu)}]
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        odb::dbBlockage_create $block [expr {$x1 - $halo}] [expr {$y1 - $halo}] [expr {$x2 + $halo}] [expr {$y2 + $halo}]
        foreach other $boxes {
            lassign $other u1 v1 u2 v2
            if {$u1 >= $x2 && $u1 - $x2 < $limit && $v1 < $y2 && $y1 < $v2} {
                odb::dbBlockage_create $block $x2 [expr {max($y1, $v1)}] $u1 [expr {min($y2, $v2)}]
            }
            if {$v1 >= $y2 && $v1 - $y2 < $limit && $u1 < $x2 && $x1 < $u2} {
                odb::dbBlockage_create $block [expr {max($x1, $u1)}] $y2 [expr {min($x2, $u2)}] $v1
            }
        }
    }
}

block_around_macros $macro_halo [expr {$row_min_width + 2 * $macro_halo}]

# Cut rows around the macros, and place taps and end caps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# Capture stream on the west edge, beside the capture logic north of its SRAMs
set capture_ports [get_ports {cap_*}]
set macro_top [expr {$capture_bottom + $narrow_height + $macro_halo}]
set_io_pin_constraint -pin_names $capture_ports -region left:$macro_top-$die_height

# Clocks and resets in the middle of the north edge, the core clock at its center
set middle [expr {$die_width / 2}]
set_io_pin_constraint -pin_names [get_ports clk] -region top:[expr {$middle - 1}]-[expr {$middle + 1}]
set_io_pin_constraint -pin_names [get_ports {rst_n hclk hresetn}] -region top:[expr {$middle - 12}]-[expr {$middle - 2}]

# AHB and interrupt west of the clocks, results east of them toward the summary
set_io_pin_constraint -pin_names [get_ports {ahb_* irq}] -region top:[expr {0.2 * $die_width}]-[expr {$middle - 14}]
set_io_pin_constraint -pin_names [get_ports {res_*}] -region top:[expr {$middle + 2}]-[expr {0.9 * $die_width}]

# Scan on the south edge, inside the butterfly channel, whose rows reach the edge and hold the
# port buffers; the chains' pins in order from west to east, with scan_en between them
set slice [expr {$butterfly_channel / 17}]
for {set chain 0} {$chain < 16} {incr chain} {
    set left [expr {$butterfly_left + ($chain < 8 ? $chain : $chain + 1) * $slice}]
    set_io_pin_constraint -pin_names [get_ports "scan_in\[$chain\] scan_out\[$chain\]"] \
        -region bottom:[expr {$left + 0.2}]-[expr {$left + $slice - 0.2}]
}
set left [expr {$butterfly_left + 8 * $slice}]
set_io_pin_constraint -pin_names [get_ports scan_en] -region bottom:[expr {$left + 0.2}]-[expr {$left + $slice - 0.2}]

place_pins -hor_layers $horizontal_pin_layer -ver_layers $vertical_pin_layer
report_design_area
save_stage 1_floorplan

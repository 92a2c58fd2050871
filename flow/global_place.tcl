# Global placement

source flow/common.tcl
source flow/settings/global_place.tcl
read_variant_settings

read_db $build/3_scan.odb
read_views 0
read_constraints
check_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

# Buffer every port that switches, scan_en too
buffer_ports -inputs -outputs -buffer_cell $port_buffer

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Collect the named cells of capture and the derotator
set members {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
    foreach pattern $capture_region_units {
        if {[string match $pattern [$inst getName]]} {
            set member($inst) 1
            lappend members $inst
            break
        }
    }
}

# Add the unnamed logic and port buffers whose every load is already a member. Synthesis names
# only registers and wrapped cells after their unit, so the logic cones get no unit prefix.
for {set index 0} {$index < [llength $members]} {incr index} {
    foreach input [[lindex $members $index] getITerms] {
        set net [$input getNet]
        if {![$input isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        if {[info exists member($inst)] || [string first . [$inst getName]] >= 0 || [$inst isFixed]} continue
        set loads 0
        set outside 0
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            foreach load [[$output getNet] getITerms] {
                if {[$load isOutputSignal]} continue
                incr loads
                if {![info exists member([$load getInst])]} {
                    incr outside
                }
            }
            if {[llength [[$output getNet] getBTerms]]} {
                incr outside
            }
        }
        if {$loads && !$outside} {
            set member($inst) 1
            lappend members $inst
        }
    }
}
set member_area 0.0
foreach inst $members {
    set master [$inst getMaster]
    set member_area [expr {$member_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Span the capture SRAMs from the west edge of the core, above their halo
set core [$block getCoreArea]
set x2 [$core xMin]
set y1 [$core yMin]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $capture_macro_pattern [$inst getName]]} {
        set x2 [expr {max($x2, [[$inst getBBox] xMax])}]
        set y1 [expr {max($y1, [[$inst getBBox] yMax] + round($capture_region_halo * $dbu))}]
    }
}
if {$x2 == [$core xMin]} {
    error "no capture SRAM matches $capture_macro_pattern"
}

# Reach the highest capture pin, or higher where the cells need the room
set y2 $y1
foreach bterm [$block getBTerms] {
    if {[string match $capture_port_pattern [$bterm getName]]} {
        set y2 [expr {max($y2, [[$bterm getBBox] yMax])}]
    }
}
set needed [expr {round($member_area / $capture_region_fill / (($x2 - [$core xMin]) / double($dbu)) * $dbu)}]
set y2 [expr {min([$core yMax], max($y2, $y1 + $needed))}]

# Make the region, which the cells of other units may still enter
set region [odb::dbRegion_create $block capture_region]
odb::dbBox_create $region [$core xMin] $y1 $x2 $y2
$region setRegionType INCLUSIVE
foreach inst $members {
    $region addInst $inst
}
puts [format "Capture region: %d cells, %.0f um2, in (%.2f %.2f) to (%.2f %.2f) um, %.0f%% full" \
    [llength $members] $member_area [expr {double([$core xMin]) / $dbu}] [expr {double($y1) / $dbu}] \
    [expr {double($x2) / $dbu}] [expr {double($y2) / $dbu}] \
    [expr {100 * $member_area * $dbu * $dbu / (double($x2 - [$core xMin]) * ($y2 - $y1))}]]

# Routability-driven placement judges congestion from global routes. A layout may give those
# routes the routing stage's layer adjustment, so that the placer sees the capacity that the
# router will leave, and may aim the swelling of cells below full capacity, so that room stays
# for the clock tree and the repair buffers that come after placement.
if {[info exists placement_layer_adjustment]} {
    set_global_routing_layer_adjustment $signal_layers $placement_layer_adjustment
}
set routability {}
if {[info exists placement_routability_options]} {
    set routability $placement_routability_options
}
global_placement -timing_driven -routability_driven -density $place_density {*}$routability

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

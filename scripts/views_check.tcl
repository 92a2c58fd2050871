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
set model $::env(MODEL)
read_liberty $views/$model.lib
puts "check: model [get_name [get_libs $model]] read"

# Link a top that holds the block alone
read_verilog $work/top.v
link_design potomac_top
set block_inst [get_cells block]
puts "check: linked, block cell [get_property $block_inst ref_name] with [llength [get_pins block/*]] pins"

# Time the ports through the model with the corner's own constraints. The model carries the
# block's insertion delay as clock tree path arcs, which count only on a propagated clock.
read_sdc $work/top_${mode}_$corner.sdc
set_propagated_clock [all_clocks]
report_checks -path_delay max -format end -group_path_count 3 -digits 2
report_checks -path_delay min -format end -group_path_count 3 -digits 2

# Report the worst path of each port group, from its inputs or to its outputs
set port_groups {}
source $work/port_groups.tcl
dict for {group bits} $port_groups {
    set ports [get_ports $bits]
    if {[llength $ports] != [llength $bits]} {
        error "group $group names [llength $bits] ports, the top has [llength $ports] of them"
    }
    set side [expr {[string match "* in" $group] ? "-from" : "-to"}]
    foreach kind {max min} {
        set worst none
        foreach path [find_timing_paths $side $ports -path_delay $kind -group_path_count 1 -endpoint_path_count 1] {
            set slack [get_property $path slack]
            if {$worst eq "none" || $slack < $worst} {
                set worst $slack
            }
        }
        puts "check: group {$group} $kind [expr {$worst eq "none" ? "none" : [format %.2f $worst]}]"
    }
}

# Report the clock pin's slew and arrival behind the port driver
set pin [get_pins block/clk]
puts [format "check: clock pin slew %.2f ps, arrival %.2f to %.2f ps" [get_property $pin slew_max_rise] \
          [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
puts "check: done"

# Hold at the capture and result inputs: the worst paths of a stage at FF, with the clock
# expanded on both sides and a row for each wire
#
# STAGE_ODB: the stage's database. PARASITICS: a folder of SS, TT and FF.spef from sign-off, or
# 'placement' or 'global_routing' for the flow's estimates at that stage. OUT: the report.
# scripts/hold_trace.py reads it.

source flow/common.tcl
source flow/settings/global_place.tcl
source flow/settings/cts.tcl
source flow/settings/route.tcl
read_variant_settings

foreach name {STAGE_ODB PARASITICS OUT} {
    if {![info exists ::env($name)]} {
        error "hold_trace: set $name"
    }
}
read_db $::env(STAGE_ODB)
read_views 0
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set parasitics $::env(PARASITICS)
if {$parasitics in {placement global_routing}} {
    set_routing_layers -signal $signal_layers -clock $clock_tree_layers
    set_global_routing_layer_adjustment $signal_layers $layer_adjustment
    if {$parasitics eq "global_routing"} {
        global_route -allow_congestion
    }
    estimate_parasitics -$parasitics
} else {
    foreach corner {SS TT FF} {
        read_spef -corner $corner $parasitics/$corner.spef
    }
}
if {[info exists port_reference_corners]} {
    add_corner_port_references $port_reference_corners
}

# Name the reference register of the flow's constraints and the one nearest each corner's mean
set flow_pick [lindex [at_mean_arrival clk] end]
set found [::clock_arrival::sinks clk]
set lines {}
foreach corner {SS FF} {
    set pins [dict get $found $corner]
    set mean [::clock_arrival::mean $pins]
    set own [corner_reference_pin clk $corner]
    dict for {pin time} $pins {
        set name [get_full_name $pin]
        if {$name eq [get_full_name $flow_pick]} {
            lappend lines [format "hold_trace: %s mean arrival %.2f ps, flow reference %s at %.2f ps" $corner $mean $name $time]
        }
        if {$name eq $own} {
            lappend lines [format "hold_trace: %s reference nearest the mean %s at %.2f ps" $corner $name $time]
        }
    }
}
set count [expr {[info exists ::env(PATHS)] ? $::env(PATHS) : 8}]
set inputs [get_ports {cap_valid cap_sop cap_eop cap_i[*] cap_q[*] res_ready}]
set output [open $::env(OUT) w]
puts $output "hold_trace: stage $::env(STAGE_ODB), parasitics $parasitics"
puts $output [join $lines \n]
close $output
report_checks -path_delay min -corner FF -from $inputs -group_path_count $count -endpoint_path_count 1 \
    -format full_clock_expanded -fields {input_pin} -digits 4 >> $::env(OUT)
puts "hold_trace: wrote $::env(OUT)"

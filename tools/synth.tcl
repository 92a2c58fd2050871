# Potomac-VSA synthesis

source flow/platform.tcl
set out $::env(SYNTH_DIR)
set_thread_count $::env(SYNTH_THREADS)

# Read the slow corner, macros last
foreach file [corner_libs SS] {
    read_liberty $file
}
foreach file $macro_libs {
    read_liberty $file
}
read_lef [concat $tech_lef $cell_lefs $macro_lefs]
flow_source $rc_file

# Leave scan flops to the layout, which swaps them in after the floorplan
set_dont_use [concat $dont_use_cells SDFH*]

# Keep every register of the source under its own name and polarity, so that the sign-off
# comparison with the RTL can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n hresetn}

read_rtl -top $::env(DESIGN) -parameter BUTTERFLIES=$::env(BUTTERFLIES) {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff constraints/func.sdc

synthesize -stages $out/stages

report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
write_netlist $out/$::env(DESIGN).v

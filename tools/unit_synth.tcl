# One unit synthesized alone

source flow/platform.tcl
set_thread_count $::env(SYNTH_THREADS)

foreach file [concat [corner_libs SS] $macro_libs] {
    read_liberty $file
}
read_lef [concat $tech_lef $cell_lefs $macro_lefs]
flow_source $rc_file
set_dont_use [concat $dont_use_cells SDFH*]
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set unit $::env(UNIT)
set parameters {}
if {$unit in {fft regs}} {
    set parameters [list -parameter BUTTERFLIES=$::env(BUTTERFLIES)]
}
read_rtl -top $unit {*}$parameters {*}$::env(RTL_FILES)

# Clock every unit at the core's period, and the fabric side at its own
create_clock -name clk -period 1000 [get_ports clk]
if {[llength [get_ports -quiet hclk]]} {
    create_clock -name hclk -period 2000 [get_ports hclk]
    set_clock_groups -asynchronous -group clk -group hclk
}
synthesize
report_results

# Potomac-VSA functional mode

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name hclk -period 2000 [get_ports hclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have a typical view only, so they take twice the derate of the cells.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_*]

# Test mode
# scan_en is held low in functional operation, which selects D at every scan flop.
set_case_analysis 0 [get_ports scan_en]

# Drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Capture stream
set core_arrival [at_mean_arrival clk]
set capture_inputs [get_ports {cap_valid cap_sop cap_eop cap_i[*] cap_q[*]}]
set_input_delay {*}$core_arrival -max 400 $capture_inputs
set_input_delay {*}$core_arrival -min 0 $capture_inputs
set_output_delay {*}$core_arrival -max 400 [get_ports cap_ready]
set_output_delay {*}$core_arrival -min 0 [get_ports cap_ready]

# Result stream
set_input_delay {*}$core_arrival -max 500 [get_ports res_ready]
set_input_delay {*}$core_arrival -min 0 [get_ports res_ready]
set result_outputs [get_ports {res_valid res_last res_data[*]}]
set_output_delay {*}$core_arrival -max 500 $result_outputs
set_output_delay {*}$core_arrival -min 0 $result_outputs

# AHB-Lite and its reset
set fabric_arrival [at_mean_arrival hclk]
set bus_inputs [get_ports {hresetn ahb_sel ahb_write ahb_ready ahb_addr[*] ahb_trans[*] ahb_size[*] ahb_wdata[*]}]
set_input_delay {*}$fabric_arrival -max 1000 $bus_inputs
set_input_delay {*}$fabric_arrival -min 0 $bus_inputs
set bus_outputs [get_ports {ahb_readyout ahb_resp ahb_rdata[*]}]
set_output_delay {*}$fabric_arrival -max 1000 $bus_outputs
set_output_delay {*}$fabric_arrival -min 0 $bus_outputs

# Interrupt
set_output_delay {*}$fabric_arrival -max 1000 [get_ports irq]
set_output_delay {*}$fabric_arrival -min 0 [get_ports irq]

# Scan data
# Chains 0 to 14 shift on clk and chain 15 on hclk. The ports are idle in this mode and keep a
# budget of 100 ps on each side, so that the ends of every chain stay timed without pulling
# their flops toward the pins.
for {set chain 0} {$chain < 16} {incr chain} {
    set chain_arrival [expr {$chain < 15 ? $core_arrival : $fabric_arrival}]
    set_input_delay {*}$chain_arrival -max 100 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$chain_arrival -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$chain_arrival -max 100 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$chain_arrival -min 0 [get_ports "scan_out\[$chain\]"]
}

# Core reset
# rst_n is asynchronous and enters through a two-flop synchronizer in each domain, so its
# paths are bounded by one core clock period and have no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Fabric reset into the core
# hresetn arrives 1000 ps into the fabric period and enters the core's reset synchronizer, so
# it is bounded by the remaining 1000 ps on chip rather than by one core period from the edge.
set_max_delay 2000 -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks clk]

# Crossings between clk and hclk
# Toggles and levels cross through two-flop synchronizers, and held address, data and
# response words are stable until the handshake that qualifies them has crossed. Each way is
# bounded by one core clock period, so a held word settles before it is sampled, and has no
# hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# Scan settings

set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out

# Chains 0 to 14 on the core clock, balanced within one flop, and the last on the fabric clock
set core_clock_port clk
set core_chains 15
set fabric_clock_port hclk
set fabric_chain 15

# First stages of synchronizers, which must not end a chain
set first_stage_pattern *.meta*

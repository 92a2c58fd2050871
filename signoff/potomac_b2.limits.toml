# Potomac-VSA two-butterfly derivative, flat block in ASAP7: the specification's limits.
kind = "block"
kit = "asap7"

# twice the 50,000-cell estimate, since synthesis settings alone move the count by half
cells = 100000

[limits]
# 3% per rail at 1.25 times the workload's power: static drop scales with current
ir_drop_pct = 2.4

[routing]
# signals on M1 to M7; M8 and M9 carry the supply
top_layer = "M7"
top_supply_layer = "M9"

[power]
# SRAM views carry no power: full-access estimates for each instance
macro_mw.fakeram7_256x256 = 9.0
macro_mw.fakeram7_2048x39 = 5.0

# core clock 1.0 GHz and fabric clock 500 MHz in the functional mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

# every clock shifts at 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# capture stream from the front-end, core clock
[[timing.port]]
name = ["cap_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# result stream to the measurement processor, core clock
[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# AHB-Lite and its synchronous reset, fabric clock
[[timing.port]]
name = ["ahb_*", "hresetn"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# interrupt, fabric clock
[[timing.port]]
name = ["irq"]
modes = ["func"]
output_ns = [0.0, 1.0]

# scan data at the tester's 100 MHz shift clock
[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# drive and load of every port in every mode
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# sustained run: cycles for each 4,096-tone symbol against 8,192 + 24,576 / butterflies
[[goal]]
figure = "symbol_cycles_over_plan"
value = "bench_symbol_cycles / (8192 + 24576 / bench_butterflies)"
max = 1.02

# the analyzer's own error floor on a clean 4096-QAM packet, 12 dB under the -38 dB that 4096-QAM needs
[[goal]]
figure = "bench_floor_db"
max = -50.0

# the derivative's one difference from the release: two butterflies
[[goal]]
figure = "bench_butterflies"
min = 2.0
max = 2.0

# outline fixed from the first synthesis: die 394.578 x 264.600 um, 1.5:1 at 52% starting utilization
[[goal]]
figure = "die_area_um2"
min = 104355.0
max = 104455.0

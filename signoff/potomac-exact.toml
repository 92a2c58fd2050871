include = ["signoff/potomac.limits.toml", "signoff/power_sources.toml"]
design = "eco/design_exact.json"

# The signed-off layout is the ECO stage's; the ECO reads the routed stage's parasitics
[vars]
final = "11_eco"

[files]
synth = "build/exact/synth/potomac.v"
def = "build/exact/$final.def"
gds = "build/exact/$final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan ports, idle in the functional mode, keep 100 ps on each side
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

# Functional ports keep their budgets while the tester holds them in shift
[[timing.port]]
name = ["cap_*"]
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["res_*"]
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["ahb_*", "hresetn", "irq"]
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.v"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps every flop for a scan flop and stitches the chains after global placement; the RTL leaves scan_in unread and ties scan_out low"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset is asynchronous and enters each clock domain through its own two-flop synchronizer"


[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["fabric_reset_core.meta*"]
reason = "the fabric reset, synchronous to hclk, enters the core through its own two-flop synchronizer"

# AHB request and acknowledge toggles, reset alignment flags and the interrupt level
[[crossing]]
scheme = "synchroniser"
from = ["ahb_port.request_toggle*", "ahb_port.fabric_pending*", "ahb_port.core_sync.q*"]
reason = "request toggle, fabric reset flag and the fabric's view of the core reset flag, each a register synchronized into the core by two flops"

[[crossing]]
scheme = "synchroniser"
from = ["regs.ack_toggle*", "regs.core_pending*", "regs.fabric_sync.q*", "regs.irq_level*"]
reason = "acknowledge toggle, core reset flag, the core's view of the fabric reset flag and the interrupt level, each a register synchronized into the fabric by two flops"

# Words held stable while a toggle crosses
[[crossing]]
scheme = "qualified"
from = ["ahb_port.request_address*", "ahb_port.request_write*", "ahb_port.request_write_data*"]
reason = "address, write flag and write data stay in their holding registers from before the request toggle until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["regs.response_error*", "regs.response_data*"]
reason = "response and read data stay in their registers from before the acknowledge toggle until the next request"

# HTRANS[0] tells SEQ from NONSEQ, and the slave takes both kinds alike
[[allow]]
what = "unread_input"
names = ["ahb_trans[0]"]
reason = "the slave holds one transfer at a time, so a sequential transfer is taken like a non-sequential one and only HTRANS[1] is read"

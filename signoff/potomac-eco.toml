# Release 1.1 ECO sign-off

include = ["signoff/potomac.limits.toml", "signoff/power_sources.toml"]
design = "eco/design.json"

# The layout prototype's result, from make eco-layout
[files]
synth = "build/eco/synth/potomac.v"
def = "build/eco/12_eco.def"
gds = "build/eco/12_eco.gds"

# The released layout is the start. The slicer's error registers take the new estimate, so
# their logic is listed. The script removes the cells of their old cones and moves no other
# cell, which the cells_moved figure shows.
[frozen]
start = "build/eco/release/11_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic"]
except = ["tone.slicer.error_*"]
reason = "the dead-neighbor ECO changes the estimate that the slicer's error registers take during an LTF sweep"

# Modes and macro models as released

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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

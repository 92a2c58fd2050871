# Release 1.1 ECO sign-off

include = ["signoff/potomac.limits.toml", "signoff/power_sources.toml"]
design = "eco/design.json"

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

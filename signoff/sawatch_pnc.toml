# Sawatch-PNC sign-off configuration
include = ["signoff/sawatch_pnc.limits.toml", "signoff/sawatch_pnc_common.toml"]
design = "design.json"
patience = 3

# Modes at the 941 ps core clock
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[files]
synth = "build/synth/sawatch_pnc.v"
def = "build/final/sawatch_pnc.def"
gds = "build/final/sawatch_pnc.gds"

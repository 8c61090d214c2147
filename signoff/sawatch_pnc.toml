# Sawatch-PNC sign-off configuration
include = ["signoff/sawatch_pnc.limits.toml", "signoff/sawatch_pnc_common.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/synth/sawatch_pnc.v"
def = "build/final/sawatch_pnc.def"
gds = "build/final/sawatch_pnc.gds"

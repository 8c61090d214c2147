# Sawatch-PNC compact derivative: revision 3 laid out anew at 941 ps with spare cells in a smaller outline
include = ["signoff/sawatch_pnc_compact.limits.toml", "signoff/sawatch_pnc_common.toml"]
design = "$design_json"
patience = 3

# Revision 3's patched copy, which ECO 2's build makes, and the derivative's build folder
[vars]
design_json = "build/eco2/design.json"
build = "build/compact"

# Modes at the 941 ps core clock
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[files]
synth = "$build/synth/sawatch_pnc.v"
def = "$build/final/sawatch_pnc.def"
gds = "$build/final/sawatch_pnc.gds"

# Sawatch-PNC low-power build: release 1.5 laid out again with less standard-cell power, as a drop-in for it
include = ["signoff/sawatch_pnc_lowpower.limits.toml", "signoff/sawatch_pnc_common.toml",
  "signoff/sawatch_pnc_compact.feed.toml"]
design = "$design_json"
patience = 3

# Revision 3's patched copy with its fixes, which the build makes, and the build's folder
[vars]
design_json = "build/lowpower/design.json"
build = "build/lowpower"

# Modes at the 941 ps core clock
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The build keeps release 1.5's M9 straps, so the drop is taken from release 1.5's feed points
# (signoff/sawatch_pnc_compact.feed.toml), and make lowpower-check-views compares them with the final layout's

[files]
synth = "$build/synth/sawatch_pnc.v"
def = "$build/final/sawatch_pnc.def"
gds = "$build/final/sawatch_pnc.gds"

# Sawatch-PNC compact derivative: revision 3 laid out anew at 941 ps with spare cells in a smaller outline
include = ["signoff/sawatch_pnc_compact.limits.toml", "signoff/sawatch_pnc_common.toml",
  "signoff/sawatch_pnc_compact.feed.toml"]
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

# The chip feeds each M9 supply strap at most 25.6 um apart along its length, so the drop is taken from points
# at that pitch on the straps (signoff/sawatch_pnc_compact.feed.toml, written by make compact-feed-points)

[files]
synth = "$build/synth/sawatch_pnc.v"
def = "$build/final/sawatch_pnc.def"
gds = "$build/final/sawatch_pnc.gds"

# Sawatch-PNC 1.2 GHz speed grade: revision 2 laid out anew at an 833 ps core clock
include = ["signoff/sawatch_pnc_1200.limits.toml", "signoff/sawatch_pnc_common.toml"]
design = "$design_json"
patience = 3

# The patched copy's design description: revision 2 and the grade's changes
[vars]
design_json = "build/g1200/design.json"

# Modes at the 833 ps core clock
[[mode]]
name = "func"
sdc = ["constraints/func_1200.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift_1200.sdc"]

[files]
synth = "build/g1200/synth/sawatch_pnc.v"
def = "build/g1200/final/sawatch_pnc.def"
gds = "build/g1200/final/sawatch_pnc.gds"

# Release 1.1's routed layout, which the grade replaces on the chip
# The grade is a new layout, so only what the chip sees is held: ports, pin shapes, pin order and the outline,
# and the M8 and M9 supply straps.
[frozen]
start = "build/eco1/final/sawatch_pnc.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["M8", "V8", "M9"]
reason = "the 1.2 GHz grade is a drop-in replacement for release 1.1: the chip's wiring to its pins and supplies stays as it is"

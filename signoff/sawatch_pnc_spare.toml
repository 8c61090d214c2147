# Sawatch-PNC spare-cell base: revision 2 laid out anew at 941 ps with spare-cell groups
include = ["signoff/sawatch_pnc_spare.limits.toml", "signoff/sawatch_pnc_common.toml"]
design = "$design_json"
patience = 3

# Revision 2's patched copy, which the ECO's build makes
[vars]
design_json = "build/eco1/design.json"

# Modes at the 941 ps core clock
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[files]
synth = "build/spare/synth/sawatch_pnc.v"
def = "build/spare/final/sawatch_pnc.def"
gds = "build/spare/final/sawatch_pnc.gds"

# Release 1.1's routed layout, which the spare-cell base replaces on the chip
# The layout is new, so only what the chip sees is held: ports, pin shapes, pin order and the outline, and the
# M8 and M9 supply straps.
[frozen]
start = "build/eco1/final/sawatch_pnc.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["M8", "V8", "M9"]
reason = "the spare-cell base is a drop-in replacement for release 1.1: the chip's wiring to its pins and supplies stays as it is"

# Sawatch-PNC revision 3: ECO 2 on the spare-cell base's routed database, in the metal layers alone
include = ["signoff/sawatch_pnc_spare.limits.toml", "signoff/sawatch_pnc_common.toml"]
design = "$design_json"
patience = 3

# Revision 3's patched copy, which the ECO's build makes
[vars]
design_json = "build/eco2/design.json"

# Modes at the 941 ps core clock
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[files]
synth = "build/eco2/synth/sawatch_pnc.v"
def = "build/eco2/final/sawatch_pnc.def"
gds = "build/eco2/final/sawatch_pnc.gds"

# The spare-cell base's routed layout
# Every cell, fill and tap keeps its master and place, the clock tree its cells and sinks, and the layers from V4
# up their wires. Only the top cell's wiring on M1 to M4 and V1 to V3 may change.
[frozen]
start = "build/spare/final/sawatch_pnc.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "revision 3 is made on release 1.3's routed database by a change of its wiring on M1 to M4 alone"

# A metal-only change adds, removes, resizes and moves no cell
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The 14 new nets, the 6 tie nets of the groups used and the 20 nets that gain or lose pins
[[goal]]
figure = "nets_rerouted"
max = 40

# Sawatch-PNC revision 2: ECO 1 on release 1.0's routed database
include = ["signoff/sawatch_pnc.limits.toml", "signoff/sawatch_pnc_common.toml"]
design = "$design_json"
patience = 3

# The patched copy's design description; the bench's check on release 1.0's RTL names another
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
synth = "build/eco1/synth/sawatch_pnc.v"
def = "build/eco1/final/sawatch_pnc.def"
gds = "build/eco1/final/sawatch_pnc.gds"

# Release 1.0's routed layout
# No cell is excepted: the ECO removes none, and the check does not count the 80 fillers that gave way.
[frozen]
start = "build/final/sawatch_pnc.def"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "revision 2 changes only logic around the counters and the ID read, made on release 1.0's routed database"

# Cells that the ECO may move
[[goal]]
figure = "cells_moved"
max = 0

# The 20 gates of the plan
[[goal]]
figure = "cells_added"
max = 20

# The plan removes and resizes no cell
[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The 43 nets whose pins change, and three neighbours whose wires the router moved to reach new pins
[[goal]]
figure = "nets_rerouted"
max = 46

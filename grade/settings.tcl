# Layout settings of the 1.2 GHz speed grade
# Read after flow/settings.tcl. Each value that differs from release 1.1's is set here, by stage, with its reason.

# Constraints of each mode: constraints/func_1200.sdc and constraints/shift_1200.sdc, with the core clock at 833 ps
set mode_sdc_suffix _1200

# Global placement: keep M2 and M3 routes out of the die margin
# Release 1.1's abstract leaves most of the margin open to the chip's router on these layers, and a route of the
# grade there would lie outside release 1.1's obstructions, where a chip wire may run (run 019). The pin layers
# M4 and M5 keep the margin for their stubs, which stay inside release 1.1's obstructions.
set margin_blocked_layers {M2 M3}

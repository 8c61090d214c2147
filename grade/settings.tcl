# Layout settings of the 1.2 GHz speed grade
# Read after flow/settings.tcl. Each value that differs from release 1.1's is set here, by stage, with its reason.

# Constraints of each mode: constraints/func_1200.sdc and constraints/shift_1200.sdc, with the core clock at 833 ps
set mode_sdc_suffix _1200

# Detailed placement

source [file join [file dirname [info script]] settings.tcl]
open_stage 7_scan_stitch
estimate_parasitics -placement

# Buffer the ports and repair slew, load and fan-out
# scan_en reaches every scan flip-flop and clock gate, so this also builds its buffer tree.
buffer_ports -inputs -outputs
repair_design

# Repair setup on the placed design
repair_timing -setup

# Legalize
detailed_placement
optimize_mirroring
check_placement

# Check that both supplies reach every cell
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 8_detail_place

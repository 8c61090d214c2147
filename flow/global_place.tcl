# Global placement

source [file join [file dirname [info script]] settings.tcl]
open_stage 5_scan_swap
stage_step before_global_place

# Place with timing
# The clock tree is not built yet, so ports are timed against its expected latency.
global_placement -timing_driven -virtual_cts -density $place_density

estimate_parasitics -placement

# Report timing and utilization
report_design_area
report_worst_slack -max -digits 3
report_tns -digits 3

# Check that every supply pin is on its net and that the grid is whole
# Cells are not on rows before legalization, so the grid is checked as at the floorplan.
set unconnected [unconnected_supply_pins]
if {$unconnected} {
  error "$unconnected supply pins are not on their nets"
}
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage 6_global_place

# Global routing

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
open_corners 9_clock_tree
stage_step before_global_route

set report_dir $layout_dir/reports
file mkdir $report_dir

# Keep room on each layer for detailed routing
# The congestion map crowds M2 and M3 in the lane multipliers and at the mouths of the bank channels, while M4
# to M7 stay under 70% in 99% of the gcells, so the pin layers keep the most room.
set layer_adjustments {M2 0.5 M3 0.4 M4 0.2 M5 0.1 M6 0.1 M7 0.1}
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route
global_route -congestion_report_file $report_dir/congestion.rpt -verbose
write_guides $layout_dir/10_global_route.guide
estimate_parasitics -global_routing
report_corners routed

# Repair setup and hold on the routed wires
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_corners repaired

# Repair antennas
# The kit has no diode cell, so long wires are split by bridges to an upper layer, with 10% below each ratio
# because detailed routing still moves them.
set violations [check_antennas]
if {$violations} {
  repair_antennas -jumper_only -ratio_margin 10
  set violations [check_antennas]
}
puts "antenna violations after global routing: $violations"

check_placement
save_stage 10_global_route

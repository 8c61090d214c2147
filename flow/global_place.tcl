# Global placement

source [file join [file dirname [info script]] settings.tcl]
open_stage 5_scan_swap

# Block the die margin on the listed layers
# The routers then keep those layers inside the core, and the final stage removes the blockages again. The supply
# rails and vias reach a few nanometres past the core edge, so the blockages leave the supply nets alone.
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
foreach layer_name $margin_blocked_layers {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  foreach {x1 y1 x2 y2} [list \
      [$die xMin] [$die yMin] [$die xMax] [$core yMin] \
      [$die xMin] [$core yMax] [$die xMax] [$die yMax] \
      [$die xMin] [$core yMin] [$core xMin] [$core yMax] \
      [$core xMax] [$core yMin] [$die xMax] [$core yMax]] {
    set obstruction [odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2]
    $obstruction setExceptPGNetsObstruction
  }
  puts "blocked the die margin on $layer_name"
}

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

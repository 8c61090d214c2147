# Global placement

source [file join [file dirname [info script]] settings.tcl]
open_stage 5_scan_swap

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
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr unconnected
    }
  }
}
if {$unconnected} {
  error "$unconnected supply pins are not on their nets"
}
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage 6_global_place

# Flow checks after stitching

source [file join [file dirname [info script]] settings.tcl]
open_stage 7_scan_stitch
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# Check that every endpoint and port is constrained
with_output_to_variable setup_text {check_setup -verbose}
puts $setup_text
foreach {line count what} [regexp -all -inline -line {There (?:are|is) (\d+) ([^.]+)\.} $setup_text] {
  lappend failures "check_setup: $count $what"
}
file mkdir $layout_dir/reports
report_checks -unconstrained -path_delay max -format end -group_path_count 100 > $layout_dir/reports/flow_paths.rpt

# Check that every macro is placed, fixed, inside the core and clear of the others
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
        [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      lappend failures "macro $name overlaps $other"
    }
  }
  lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  puts [format "macro %s %s at (%.3f, %.3f)" $name [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

# Check that every supply pin is on its net and that the grid is whole
set unconnected [unconnected_supply_pins]
if {$unconnected} {
  lappend failures "$unconnected supply pins are not on their nets"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "grid of $net: $message"
  }
}

# Write the netlist for the equivalence check
write_verilog $layout_dir/7_scan_stitch.v

# Report the failures
if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL: $failure"
  }
  error "[llength $failures] flow checks failed"
}
puts "flow checks passed"

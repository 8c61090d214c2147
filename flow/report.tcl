# Placed timing report

source [file join [file dirname [info script]] settings.tcl]
open_stage 8_detail_place
estimate_parasitics -placement

set report_dir $layout_dir/reports
file mkdir $report_dir

# Check the constraints
check_setup -verbose > $report_dir/check_setup.rpt
report_checks -unconstrained -format end -group_path_count 1 > $report_dir/unconstrained.rpt

# Report the worst paths of each clock and the endpoints
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3 \
  > $report_dir/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $report_dir/hold_paths.rpt
report_checks -path_delay max -group_path_count 200 -format end -digits 3 > $report_dir/setup_ends.rpt

# Write the worst slack of each clock and the totals
set summary [open $report_dir/summary.txt w]
foreach clock {clk hclk} {
  set paths [find_timing_paths -path_group $clock -path_delay max -group_path_count 1]
  set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
  puts $summary "setup_wns_$clock\t$slack"
}
puts $summary "setup_wns\t[sta::worst_slack -max]"
puts $summary "setup_tns\t[sta::total_negative_slack -max]"
puts $summary "hold_wns\t[sta::worst_slack -min]"

# Add the utilization of the core by cells, taps and macros
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts $summary [format "area_um2\t%.1f" $used]
puts $summary [format "utilization_pct\t%.1f" [expr {100.0 * $used / $core_area}]]
close $summary

# Print the area and totals
report_design_area
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3

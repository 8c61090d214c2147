# Final layout

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
open_corners 12_eco

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set final_dir $::env(FINAL_DIR)
set report_dir $layout_dir/reports
file mkdir $final_dir $report_dir

# Check the layout
set markers [router_markers $report_dir/final_check.rpt]
set antennas [check_antennas]
check_placement
check_power_grid -net VDD
check_power_grid -net VSS

# Write the hand-off database and DEF
# Both are written ahead of extraction, which drops the router's patches.
write_db $final_dir/$design.odb
write_def $final_dir/$design.def

# Time the extracted layout at both corners
extract_corners $final_dir/$design.spef
report_corners final
report_checks -path_delay max -group_path_count 5 -digits 1 > $report_dir/final_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 -scenes fast > $report_dir/final_hold_fast.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 -scenes slow > $report_dir/final_hold_slow.rpt
report_clock_latency > $report_dir/final_clock.rpt
report_clock_skew >> $report_dir/final_clock.rpt

# Find the slowest clock edge at a register at the slow corner
set clock_slew 0.0
foreach pin [all_registers -clock_pins] {
  foreach property {slew_max_rise slew_max_fall} {
    set slew [get_property $pin $property]
    if {$slew ne "" && $slew > $clock_slew} {
      set clock_slew $slew
    }
  }
}

# Walk the buffer tree of scan_en
# It reaches every scan flip-flop and clock gate, so its fanout at each level is checked here.
proc buffer_tree {net depth} {
  global tree_leaves tree_fanout tree_depth
  set fanout 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    incr fanout
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          buffer_tree [$output getNet] [expr {$depth + 1}]
        }
      }
    } else {
      incr tree_leaves
    }
  }
  set tree_fanout [expr {max($tree_fanout, $fanout)}]
  set tree_depth [expr {max($tree_depth, $depth)}]
}
set tree_leaves 0
set tree_fanout 0
set tree_depth 0
buffer_tree [[$block findBTerm scan_en] getNet] 0
if {$tree_fanout > 64} {
  error "scan_en drives $tree_fanout pins from one net"
}

# Sum the cells by kind
set cell_area 0.0
set macro_area 0.0
set cells 0
set fillers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match FILLER* [$master getName]]} {
    incr fillers
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}

# Die and core area
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

# Write the summary
set summary [open $report_dir/final.txt w]
foreach corner {slow fast} {
  foreach kind {max min} label {setup hold} {
    puts $summary "${label}_wns_${corner}_ps\t[corner_slack $corner $kind]"
    puts $summary "${label}_tns_${corner}_ps\t[corner_tns $corner $kind]"
  }
  puts $summary [format "clk_mean_arrival_%s_ps\t%.1f" $corner [mean_clock_arrival clk $corner]]
  puts $summary [format "hclk_mean_arrival_%s_ps\t%.1f" $corner [mean_clock_arrival hclk $corner]]
}
puts $summary [format "clock_slew_max_slow_ps\t%.1f" $clock_slew]
puts $summary "scan_en_tree\t$tree_leaves pins, fanout $tree_fanout at most, $tree_depth levels"
puts $summary "router_markers\t$markers"
puts $summary "antenna_violations\t$antennas"
puts $summary [format "die_um\t%.3f x %.3f" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
puts $summary [format "die_area_um2\t%.1f" [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]]
puts $summary "cells\t$cells"
puts $summary "fillers\t$fillers"
puts $summary [format "cell_area_um2\t%.1f" $cell_area]
puts $summary [format "utilization_pct\t%.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $summary

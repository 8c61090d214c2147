# Clock tree

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
open_corners 8_detail_place 0

# Core and report folder
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set report_dir $layout_dir/reports
file mkdir $report_dir

# Move the unit root gates beside their clock port
# The gates fill a block four wide, a few rows inside the core edge, and legalization settles them.
set gate_pitch [expr {round(2.0 * $dbu)}]
set row_pitch [expr {round(0.27 * $dbu)}]
foreach port {clk hclk} {
  set bterm [$block findBTerm $port]
  set box [$bterm getBBox]
  set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set gates {}
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend gates $inst
    }
  }
  set index 0
  foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] {
    set x [expr {$port_x + ($index % 4 - 2) * $gate_pitch}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - 4 * $gate_pitch)}]
    set y [expr {[$core yMax] - (4 + $index / 4) * $row_pitch}]
    $gate setLocation $x $y
    puts [format "root gate %-32s of %s to (%.2f, %.2f)" [$gate getName] $port \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    incr index
  }
}
detailed_placement

# Hold the root gates in place
if {$root_gates_fixed} {
  foreach port {clk hclk} {
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
      set inst [$iterm getInst]
      if {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        $inst setPlacementStatus FIRM
      }
    }
  }
}

# Build the tree
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -max_skew $clock_max_skew -max_sink_slew $clock_sink_slew -apply_ndr none {*}$clock_tree_options
report_cts -out_file $report_dir/clock_tree.rpt

# Give the trunks double spacing, and the leaves too where the settings ask for it
# A trunk is a clock net that reaches no register or macro clock pin. Wider wires are not offered on M5 to M7
# for these cuts, so the rule widens the spacing alone.
create_ndr -name clock_trunk -spacing {M2:M7 *2}
set trunks 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set leaf 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && ([[$inst getMaster] isBlock] || [string match SDF* [[$inst getMaster] getName]])} {
      set leaf 1
      break
    }
  }
  if {!$leaf || $clock_leaves_spaced} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunks
  }
}
puts "clock_trunk rule on $trunks nets"

# Time the ports against the built tree
set ::clock_tree_built 1
read_sdc $flow_sdc
estimate_parasitics -placement
report_corners "tree built"

# Report latency and skew
report_clock_latency > $report_dir/clock_latency.rpt
report_clock_skew >> $report_dir/clock_latency.rpt
report_clock_skew -hold >> $report_dir/clock_latency.rpt
foreach corner {slow fast} {
  puts [format "clk mean arrival at %s: %.1f ps" $corner [mean_clock_arrival clk $corner]]
  puts [format "hclk mean arrival at %s: %.1f ps" $corner [mean_clock_arrival hclk $corner]]
}

# Repair slew, setup and hold at both corners
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
estimate_parasitics -placement
report_corners repaired

save_stage 9_clock_tree

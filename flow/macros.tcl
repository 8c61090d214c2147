# Macro placement and taps

source [file join [file dirname [info script]] settings.tcl]
open_stage 1_floorplan

# Core edges in um
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]

# Find the buffer banks and the coefficient table
set banks {}
set table {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {[regexp {^u_symbuf\D*(\d+)} $name -> index]} {
    lappend banks [list $index $inst]
  } elseif {[string match u_tapgen* $name]} {
    lappend table $inst
  } else {
    error "macro $name belongs to neither the symbol buffer nor the tap generator"
  }
}
set banks [lsort -integer -index 0 $banks]
if {[llength $banks] != 6 || [llength $table] != 1} {
  error "expected six banks and one table, found [llength $banks] and [llength $table]"
}
foreach entry $banks {
  puts "bank [lindex $entry 0]: [[lindex $entry 1] getName]"
}
puts "table: [$table getName]"

# Macro size in um
set master [[lindex $banks 0 1] getMaster]
set macro_width [expr {double([$master getWidth]) / $dbu}]
set macro_height [expr {double([$master getHeight]) / $dbu}]

# Round onto the placement grid
# The small tolerance keeps a value already on the grid from moving a step.
proc grid_floor {value} {
  global placement_grid
  expr {floor($value / $placement_grid + 1e-6) * $placement_grid}
}
proc grid_ceil {value} {
  global placement_grid
  expr {ceil($value / $placement_grid - 1e-6) * $placement_grid}
}

# Spread the three bank pairs over the row
# The pins of a fakeram lie on its west edge, so the west macro of each pair is mirrored and both pin edges
# face the channel between them. The table stands at the east edge, or the east strip's width in from it, its pins
# facing a channel of its own.
# Positions are rounded onto the placement grid away from the channels, so no channel is narrower than set.
set table_x [grid_floor [expr {$core_right - $east_strip - $macro_width}]]
set row_start [expr {$core_left + $west_strip}]
set row_end [expr {$table_x - $bank_channel}]
set pair_offset [grid_ceil [expr {$macro_width + $bank_channel}]]
set pair_width [expr {$pair_offset + $macro_width}]
set pair_gap [expr {($row_end - $row_start - 3 * $pair_width) / 2.0}]
if {$pair_gap < 2 * $macro_halo_x} {
  error "the core is too narrow for the bank row"
}
set y [grid_floor $core_bottom]
for {set pair 0} {$pair < 3} {incr pair} {
  set west_x [grid_floor [expr {$row_start + $pair * ($pair_width + $pair_gap)}]]
  set east_x [expr {$west_x + $pair_offset}]
  place_macro -macro_name [[lindex $banks [expr {2 * $pair}] 1] getName] -location [list $west_x $y] -orientation MY
  place_macro -macro_name [[lindex $banks [expr {2 * $pair + 1}] 1] getName] -location [list $east_x $y] -orientation R0
}
place_macro -macro_name [$table getName] -location [list $table_x $y] -orientation R0

# Fix the macros and print their places
foreach inst [concat [lmap entry $banks {lindex $entry 1}] $table] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "%-40s %-3s at (%.3f, %.3f)" [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

# Keep global placement out of the pin channels
# The macro pins route out through the channel mouths, which congest if the placer fills the channels. A soft
# blockage still lets legalization and repair put the bank registers and the hold buffers of the macro inputs
# there. The wider gaps between the pairs are not channels and stay open.
set channel_top [expr {$y + $macro_height}]
set edges [lsort -real -index 0 [lmap inst [concat [lmap entry $banks {lindex $entry 1}] $table] {
  set box [$inst getBBox]
  list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]
}]]
for {set i 0} {$i < [llength $edges] - 1} {incr i} {
  set left [lindex $edges $i 1]
  set right [lindex $edges [expr {$i + 1}] 0]
  if {$right - $left > 1.5 * $bank_channel} continue
  set blockage [odb::dbBlockage_create $block \
    [expr {round($left * $dbu)}] [expr {round($y * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {round($channel_top * $dbu)}]]
  $blockage setSoft
  puts [format "channel %.3f to %.3f um under a soft blockage" $left $right]
}

# Cut the rows around the macros and place taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

save_stage 2_macros

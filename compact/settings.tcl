# Layout settings of the compact derivative
# Read after flow/settings.tcl. Each value that differs from the spare-cell base's is set here, by stage.

set compact_dir [file dirname [file normalize [info script]]]
source [file join $compact_dir .. flow spare_cells.tcl]

proc compact_file {variable} {
  if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
    error "$variable names no file"
  }
  return $::env($variable)
}

# Floorplan
set frozen_die {212.112 132.57}

# Macros
# The row of six banks and the table is 165 um with its channels, so a strip of about 37 um is left beside it.
# MACRO_ROW picks where: west of bank 0, east of the table, or shared out between the bank pairs. Shared out,
# the row gave the shortest wire and the least congestion at global routing (run 030).
set macro_row spread
if {[info exists ::env(MACRO_ROW)] && $::env(MACRO_ROW) ne ""} {
  set macro_row $::env(MACRO_ROW)
}
switch -- $macro_row {
  west {
    set west_strip 36.72
    set east_strip 0.0
  }
  east {
    set west_strip 0.0
    set east_strip 36.72
  }
  spread {
    set west_strip 0.0
    set east_strip 0.0
  }
  default {
    error "MACRO_ROW is west, east or spread, not $macro_row"
  }
}

# Pins
# Ten tracks apart, each interface spreads along most of the 42 um of edge above the macro row.
set pin_spacing_tracks 10

# Power grid
# The same current flows through 21% less area, and the block may take only 1.5% of drop. M8 and M9 straps at
# half the released pitch cost no signal track. The lanes in the gaps between the bank pairs draw the most
# current, so M5 straps are doubled over the gaps alone (run 031).
set mesh_width 1.6
set mesh_spacing 1.6
set mesh_pitch 6.4
set mesh_offset 3.0

# Add M5 straps halfway between the core grid's over each gap between bank pairs
proc stage_step_after_core_straps {} {
  global rail_strap_pitch bank_channel
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core_left [expr {double([[$block getCoreArea] xMin]) / $dbu}]
  set edges {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend edges [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
    }
  }
  set edges [lsort -real -index 0 $edges]
  for {set i 0} {$i < [llength $edges] - 1} {incr i} {
    set left [lindex $edges $i 1]
    set right [lindex $edges [expr {$i + 1}] 0]
    if {$right - $left <= 1.5 * $bank_channel} continue
    set first [expr {int(ceil(($left - $core_left - 2.0 - $rail_strap_pitch / 2) / $rail_strap_pitch))}]
    set last [expr {int(floor(($right - $core_left - 2.0 - $rail_strap_pitch / 2) / $rail_strap_pitch))}]
    set offset [expr {2.0 + $rail_strap_pitch / 2 + $first * $rail_strap_pitch}]
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.36 -pitch $rail_strap_pitch -offset $offset \
      -number_of_straps [expr {$last - $first + 1}]
    puts [format "gap %.3f to %.3f um: %d more M5 straps from %.3f um" $left $right [expr {$last - $first + 1}] \
      [expr {$core_left + $offset}]]
  }
}

# Placement
# Buffers and upsizing that placement, the tree and repair add, as a share of the cell area, as the first routed
# layout grew (run 031)
set expected_buffer_share 0.06
set density_margin 0.03

# Sum the area of standard cells and the free area that the placer may fill, in um2
# Free area is the core less each macro with its halo and less the pin channels under soft blockages, whose
# edges lie in the halos.
proc compact_place_density {} {
  global macro_halo_x macro_halo_y expected_buffer_share density_margin
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set free [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set cells 0.0
  set spares 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set box [$inst getBBox]
      set x0 [expr {max([$core xMin], [$box xMin] - $macro_halo_x * $dbu)}]
      set x1 [expr {min([$core xMax], [$box xMax] + $macro_halo_x * $dbu)}]
      set y0 [expr {max([$core yMin], [$box yMin] - $macro_halo_y * $dbu)}]
      set y1 [expr {min([$core yMax], [$box yMax] + $macro_halo_y * $dbu)}]
      set free [expr {$free - ($x1 - $x0) * ($y1 - $y0) / $dbu / $dbu}]
    } elseif {[string match spare_* [$inst getName]]} {
      set spares [expr {$spares + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      set box [$blockage getBBox]
      set free [expr {$free - ([$box dx] / double($dbu) - 2 * $macro_halo_x) * [$box dy] / $dbu}]
    }
  }
  set needed [expr {$cells * (1 + $expected_buffer_share) + $spares}]
  set density [expr {$needed / $free + $density_margin}]
  puts [format "placement density %.3f: cells %.0f um2, spares %.0f um2, buffers %.0f um2 over %.0f um2 free" \
    $density $cells $spares [expr {$cells * $expected_buffer_share}] $free]
  return [format %.3f $density]
}

# Global placement: spare-cell groups first, fixed, then the logic around them at the derived density
# An empty file of dense regions places no groups, as for the arrangements' first placements, from which the
# regions are taken.
proc stage_step_before_global_place {} {
  set regions [compact_file SPARE_REGIONS]
  if {[file size $regions]} {
    spare_groups_place [file join $::compact_dir .. spare mix.txt] $regions
  } else {
    puts "no spare-cell groups: $regions is empty"
  }
  set ::place_density [compact_place_density]
}

# Global placement: a dense grid that reaches into the macro row's halo starts just above it
set spare_dense_lift 1

# Scan stitching: at least two spare flip-flops behind every root clock gate, those of the core side's gate
# from the groups nearest the drop-flag registers
set spare_flops_per_root_gate 2
set spare_gate_anchors {u_cdc.u_core.u_cg.* u_cdc.u_core.drop_flags[*]*}

# Scan stitching: each spare flip-flop is clocked from a gated branch of its domain, and so joins its chains
proc stage_step_before_scan_stitch {} {
  spare_flops_clock
}

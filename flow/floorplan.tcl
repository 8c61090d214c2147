# Floorplan

source [file join [file dirname [info script]] settings.tcl]

# Read the synthesized netlist
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lib $liberty_files {
  read_liberty $lib
}
read_verilog $::env(SYNTH_NETLIST)
link_design $design
read_sdc $flow_sdc

# Sum the cell area as it will be after scan replacement
# Each DFFHQNxN becomes the SDFHxN of the same threshold voltage, which is larger.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
proc master_area {master} {
  global dbu
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set name [$master getName]
  if {[regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} $name -> drive suffix]} {
    set master [$db findMaster SDFHx${drive}_$suffix]
    incr flops
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}
puts [format "cells after scan replacement %.1f um2 (%d flip-flops), macros %.1f um2" $cell_area $flops $macro_area]

# Size the core for the target utilization, taps included
# The die has the aspect ratio, and the core lies inside it by the margin, so the die width is the root of a
# quadratic in the core area. Taps depend on the core size, so the estimate is repeated until it settles.
set row_height 0.27
set tap_area [expr {0.108 * $row_height}]
set taps 0
for {set i 0} {$i < 4} {incr i} {
  set core_area [expr {($cell_area + $macro_area + $taps * $tap_area) / $target_utilization}]
  set half_sum [expr {$core_margin * (1 + 1 / $aspect_ratio)}]
  set die_width [expr {$aspect_ratio * ($half_sum + sqrt($half_sum * $half_sum + ($core_area - 4 * $core_margin * $core_margin) / $aspect_ratio))}]
  set core_width [expr {$die_width - 2 * $core_margin}]
  set core_height [expr {$die_width / $aspect_ratio - 2 * $core_margin}]
  set rows [expr {int(ceil($core_height / $row_height))}]
  set taps [expr {$rows * (ceil($core_width / (2.0 * $tap_distance)) + 2)}]
}

# Snap the core to whole rows and to the placement grid
set core_width [expr {round($core_width / $placement_grid) * $placement_grid}]
set core_height [expr {round($core_height / $row_height) * $row_height}]

# Take the frozen outline instead, once there is one
if {[llength $frozen_die] == 2} {
  lassign $frozen_die die_width die_height
  set core_width [expr {$die_width - 2 * $core_margin}]
  set core_height [expr {$die_height - 2 * $core_margin}]
  puts "outline frozen at $die_width x $die_height um"
}

# Die and core
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "die %.3f x %.3f um (aspect %.3f), core %.3f x %.3f um, %d taps estimated, utilization %.1f%%" \
  $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height [expr {int($taps)}] \
  [expr {100.0 * ($cell_area + $macro_area + $taps * $tap_area) / ($core_width * $core_height)}]]

# Make the die, core and rows
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]

# Make routing tracks
# M2 carries six tracks inside each 0.27 um row and one on the rail, as the cell rows require.
foreach {layer pitch} {M1 0.036 M3 0.036 M4 0.048 M5 0.048 M6 0.064 M7 0.064 M8 0.080 M9 0.080} {
  set offset [expr {$pitch / 4.0}]
  make_tracks $layer -x_pitch $pitch -x_offset $offset -y_pitch $pitch -y_offset $offset
}
foreach offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
  make_tracks M2 -x_pitch 0.036 -x_offset 0.009 -y_pitch $row_height -y_offset $offset
}

set_routing_layers -signal $signal_layers

save_stage 1_floorplan

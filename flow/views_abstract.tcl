# Abstract view

source [file join [file dirname [info script]] settings.tcl]
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_db $::env(FINAL_DIR)/$design.odb

# Write pins and merged obstructions
# The obstructions follow the shapes, so M8 and M9 stay open between the supply straps for the chip's own grid.
set lef_file $::env(VIEWS_DIR)/$design.lef
write_abstract_lef $lef_file

# Obstruct the signal layers over the whole core
# The shapes alone leave gaps on M1 to M7 that a chip router could use over the block. The die margin outside the
# core keeps its shape obstructions, so the pins stay reachable from the edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_rect [format "%.3f %.3f %.3f %.3f" [expr {double([$core xMin]) / $dbu}] [expr {double([$core yMin]) / $dbu}] \
  [expr {double([$core xMax]) / $dbu}] [expr {double([$core yMax]) / $dbu}]]
set full_layers {}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  append full_layers "    LAYER $layer ;\n     RECT  $core_rect ;\n"
}
set stream [open $lef_file]
set text [read $stream]
close $stream
set obstruction_start [string first "\n  OBS\n" $text]
if {$obstruction_start < 0} {
  error "no OBS section in $lef_file"
}
set insert_at [expr {$obstruction_start + [string length "\n  OBS\n"]}]
set stream [open $lef_file w]
puts -nonewline $stream "[string range $text 0 [expr {$insert_at - 1}]]$full_layers[string range $text $insert_at end]"
close $stream
puts "wrote $lef_file with M1 to M7 obstructed over the core ($core_rect)"

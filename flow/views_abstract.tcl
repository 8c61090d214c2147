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

# The core, and the signal layers that the abstract closes over it
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set closed_layers {M1 M2 M3 M4 M5 M6 M7}

# Margin obstructions of the exact shapes, where a settings file asks for them
# The merge above grows each shape and closes the gaps between neighbours, so the obstruction of a wire in the
# die margin also follows the core's wires beside it. A drop-in layout whose margin wires are a released
# layout's (the 1.2 GHz grade) takes its obstructions on M1 to M7 outside the core from a second abstract of the
# unmerged shapes, which the core's own wiring cannot change. Inside the core, and on every other layer, the
# merged obstructions stand; M1 to M7 are closed over the core below.
proc abstract_obstructions {text file} {
  set start [string first "\n  OBS\n" $text]
  set end [string first "\n  END\nEND " $text $start]
  if {$start < 0 || $end < 0} {
    error "no OBS section in $file"
  }
  set layers {}
  set shapes [dict create]
  foreach line [split [string range $text [expr {$start + 7}] $end] "\n"] {
    if {[regexp {^\s*LAYER (\S+) ;$} $line -> layer]} {
      lappend layers $layer
      dict set shapes $layer {}
    } elseif {[regexp {^\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;$} $line -> x0 y0 x1 y1] && [info exists layer]} {
      dict lappend shapes $layer [list $x0 $y0 $x1 $y1]
    } elseif {[string trim $line] ne ""} {
      error "$file: obstruction line '$line' is not read"
    }
  }
  return [list $start $end $layers $shapes]
}

proc abstract_inside_core {rectangle core dbu} {
  lassign $rectangle x0 y0 x1 y1
  return [expr {round($x0 * $dbu) >= [$core xMin] && round($y0 * $dbu) >= [$core yMin] &&
    round($x1 * $dbu) <= [$core xMax] && round($y1 * $dbu) <= [$core yMax]}]
}

if {[info exists abstract_exact_margin] && $abstract_exact_margin} {
  set exact_file $lef_file.exact
  write_abstract_lef -bloat_factor 0 $exact_file
  set stream [open $exact_file]
  lassign [abstract_obstructions [read $stream] $exact_file] - - - exact
  close $stream
  file delete $exact_file
  set stream [open $lef_file]
  set text [read $stream]
  close $stream
  lassign [abstract_obstructions $text $lef_file] start end layers merged
  set body ""
  set replaced 0
  foreach layer $layers {
    append body "    LAYER $layer ;\n"
    foreach rectangle [dict get $merged $layer] {
      if {$layer ni $closed_layers || [abstract_inside_core $rectangle $core $dbu]} {
        append body "     RECT  [join $rectangle] ;\n"
      }
    }
    if {$layer in $closed_layers && [dict exists $exact $layer]} {
      foreach rectangle [dict get $exact $layer] {
        if {![abstract_inside_core $rectangle $core $dbu]} {
          append body "     RECT  [join $rectangle] ;\n"
          incr replaced
        }
      }
    }
  }
  set stream [open $lef_file w]
  puts -nonewline $stream "[string range $text 0 [expr {$start + 6}]]$body[string range $text [expr {$end + 1}] end]"
  close $stream
  puts "wrote $lef_file with $replaced unmerged obstructions outside the core on M1 to M7"
}

# Obstruct the signal layers over the whole core
# The shapes alone leave gaps on M1 to M7 that a chip router could use over the block. The die margin outside the
# core keeps its shape obstructions, so the pins stay reachable from the edge.
set core_rect [format "%.3f %.3f %.3f %.3f" [expr {double([$core xMin]) / $dbu}] [expr {double([$core yMin]) / $dbu}] \
  [expr {double([$core xMax]) / $dbu}] [expr {double([$core yMax]) / $dbu}]]
set full_layers {}
foreach layer $closed_layers {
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

# Pin placement copied from a released layout

source [file join [file dirname [info script]] settings.tcl]
open_stage 2_macros
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Read the signal pins of the released DEF
# A drop-in layout keeps every pin's layer, shape and place, so each pin is made exactly as the DEF gives it.
set source_def $::env(PIN_SOURCE_DEF)
set handle [open $source_def]
set text [read $handle]
close $handle
if {![regexp {UNITS DISTANCE MICRONS (\d+) ;} $text -> def_units] || $def_units != [$block getDbUnitsPerMicron]} {
  error "$source_def does not give distances in the database's [$block getDbUnitsPerMicron] units a micron"
}
if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> pins_section]} {
  error "$source_def has no PINS section"
}
set pattern {- (\S+) \+ NET \S+ \+ DIRECTION \w+ \+ USE SIGNAL\s+\+ PORT\s+\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ PLACED \( (-?\d+) (-?\d+) \) N ;}
set copied 0
foreach {match name layer_name x1 y1 x2 y2 x y} [regexp -all -inline -- $pattern $pins_section] {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "pin $name of $source_def is not a port of the design"
  }
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL"} {
    error "pin $name of $source_def lies on the unknown layer $layer_name"
  }

  # Replace any pin shape with the released one
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
  $bpin setPlacementStatus PLACED
  incr copied
}

# Check that every signal port has its released pin
set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr signal_ports
  if {[llength [$bterm getBPins]] != 1} {
    error "port [$bterm getName] has no pin in $source_def"
  }
}
if {$copied != $signal_ports} {
  error "$copied pins copied for $signal_ports signal ports"
}
puts "copied $copied signal pins from $source_def"

save_stage 3_pins

# Abstract against the layout

# Read the layout and the abstract
set design sawatch_pnc
read_db $::env(FINAL_DIR)/$design.odb
read_lef $::env(VIEWS_DIR)/$design.lef
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  error "the abstract has no macro $design"
}
set failed 0

# Report one comparison
proc compare {label found expected} {
  global failed
  set verdict [expr {$found eq $expected ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failed
  }
  puts "$verdict  $label: $found, expected $expected"
}

# Compare the pins with the ports
set pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
set ports [lsort [lmap bterm [$block getBTerms] {$bterm getName}]]
compare "pin count" [llength $pins] [llength $ports]
set missing [lmap port $ports {expr {$port in $pins ? [continue] : $port}}]
set extra [lmap pin $pins {expr {$pin in $ports ? [continue] : $pin}}]
compare "ports without a pin" [llength $missing] 0
compare "pins without a port" [llength $extra] 0

# Compare the outline with the die
set die [$block getDieArea]
compare "size in um" [format "%.3f x %.3f" [expr {double([$master getWidth]) / $dbu}] \
  [expr {double([$master getHeight]) / $dbu}]] [format "%.3f x %.3f" [expr {double([$die dx]) / $dbu}] \
  [expr {double([$die dy]) / $dbu}]]

# Compare the supply pins' M9 straps
foreach net {VDD VSS} {
  set straps 0
  foreach mpin [[$master findMTerm $net] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "M9"} {
        incr straps
      }
    }
  }
  set layout_straps 0
  foreach bpin [[$block findBTerm $net] getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "M9"} {
        incr layout_straps
      }
    }
  }
  compare "$net straps on M9" $straps $layout_straps
}

# Count the obstructions by layer
set layers {}
foreach box [$master getObstructions] {
  dict incr layers [[$box getTechLayer] getName]
}
puts "obstructions: $layers"
compare "obstructed metal layers" [llength [lsearch -all -regexp [dict keys $layers] {^M[1-9]$}]] 9

# Check that the signal layers are closed over the core
set core [$block getCoreArea]
set closed {}
foreach box [$master getObstructions] {
  if {[$box xMin] == [$core xMin] && [$box yMin] == [$core yMin] && [$box xMax] == [$core xMax] &&
      [$box yMax] == [$core yMax]} {
    lappend closed [[$box getTechLayer] getName]
  }
}
compare "signal layers obstructed over the whole core" [lsort -unique $closed] {M1 M2 M3 M4 M5 M6 M7}

if {$failed} {
  error "$failed comparisons of the abstract with the layout failed"
}

# Port wiring of a released layout, copied into the die margin of a drop-in layout
#
# A drop-in layout's abstract must obstruct no more of the die margin, outside the core, than the released
# abstract does, since a chip may route there. The margin's wires are the released routing of the port nets
# from each pin to the core edge. So the drop-in layout routes only inside the core, and then takes those wires
# unchanged:
#   - margin_hold_begin, before global routing: each port's pin is replaced by the end, inside the core, of the
#     released wires that cross the core edge, and the margin is blocked on the routing layers (supply nets
#     excepted, since the rails reach a few nanometres past the core edge).
#   - margin_hold_end, after detailed routing: the blockages go, each port gets its pin back, and the released
#     path elements in the margin are added to its net.
# A wire that crosses the core edge is cut back or lengthened so that it ends on the nearest track of the layer
# below it (above it on M2) that keeps its end cap margin_gap inside the core. Its end cap is the pin that the
# layout's route meets, with a via or a wire from that point, and its part in the margin is unchanged. The gap
# keeps the pin off the blockage, which the wire's end would otherwise face at the line-end spacing, though the
# wire goes on into the margin after routing.
# The blockages count as wires of the layer's least width. As wide metal they would keep routes 72 nm from the
# core edge, and the SRAMs' lowest pins lie 48 nm above it.
# The released routing comes from scripts/margin_wires.py, one path element a line.

set margin_layers {M2 M3 M4 M5 M6 M7}
set margin_gap 50
set margin_property margin_pin

# Join each copied wire at the router's via
# The router can reach a pin from a track between the pin and the core edge, and its stub back to the pin then
# lies on the copied wire and ends in nothing once the pin is restored. A layout that sets 1 drops that stub and
# starts the copied wire at the stub's other end. The released layouts keep 0, which leaves their DEFs as built.
set margin_join_ends 0

# Read the element list: net, layer, taper flag, points, via, patch
proc margin_read_elements {file} {
  set elements {}
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    if {[llength $line] != 6} {
      error "$file: element '$line' is not read"
    }
    # Each point is x and y: a wire with an extension of its own or a bend would be copied wrong
    set points [lindex $line 3]
    if {[llength $points] ni {1 2} || [lsearch -not [lmap point $points {llength $point}] 2] >= 0} {
      error "$file: element '$line' has points that are not read"
    }
    lappend elements $line
  }
  close $handle
  if {![llength $elements]} {
    error "$file holds no path elements"
  }
  return $elements
}

proc margin_core {} {
  set core [[ord::get_db_block] getCoreArea]
  return [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
}

proc margin_point_outside {point core} {
  lassign $core cx0 cy0 cx1 cy1
  lassign $point x y
  return [expr {$x < $cx0 || $y < $cy0 || $x > $cx1 || $y > $cy1}]
}

# Track of the layer next to a wire's layer, in the wire's direction, nearest to the edge on the core's side
# side: the edge that the wire crosses (north, south, east or west); limit: the farthest coordinate allowed.
proc margin_track {layer_name side limit} {
  global margin_layers
  set tech [[ord::get_db] getTech]
  set layer [$tech findLayer $layer_name]
  set below [$tech findRoutingLayer [expr {[$layer getRoutingLevel] - 1}]]
  if {$below ne "NULL" && [$below getName] in $margin_layers} {
    set next $below
  } else {
    set next [$tech findRoutingLayer [expr {[$layer getRoutingLevel] + 1}]]
  }
  set grid [[ord::get_db_block] findTrackGrid $next]
  if {$grid eq "NULL"} {
    error "layer [$next getName] has no tracks"
  }
  set tracks [expr {$side in {north south} ? [$grid getGridY] : [$grid getGridX]}]
  set best ""
  foreach track $tracks {
    if {$side in {north east} && $track <= $limit && ($best eq "" || $track > $best)} {
      set best $track
    } elseif {$side in {south west} && $track >= $limit && ($best eq "" || $track < $best)} {
      set best $track
    }
  }
  if {$best eq ""} {
    error "no track of [$next getName] within the core at the $side edge"
  }
  return $best
}

# A straight two-point wire with one end inside the core, moved to its track, and its end cap there
# Returns {points pin_box}, or {points {}} for any other element.
proc margin_cross {layer_name points via patch core} {
  global margin_gap
  if {[llength $points] != 2 || $via ne "" || [llength $patch]} {
    return [list $points {}]
  }
  set inside {}
  foreach index {0 1} {
    if {![margin_point_outside [lindex $points $index] $core]} {
      lappend inside $index
    }
  }
  if {[llength $inside] != 1} {
    return [list $points {}]
  }
  set index [lindex $inside 0]
  lassign [lindex $points $index] x y
  lassign [lindex $points [expr {1 - $index}]] ox oy
  lassign $core cx0 cy0 cx1 cy1
  set half [expr {[[[[ord::get_db] getTech] findLayer $layer_name] getWidth] / 2}]
  if {$x == $ox} {
    if {$oy > $cy1} {
      set y [margin_track $layer_name north [expr {$cy1 - $margin_gap - $half}]]
    } elseif {$oy < $cy0} {
      set y [margin_track $layer_name south [expr {$cy0 + $margin_gap + $half}]]
    } else {
      error "wire $layer_name $points leaves the core sideways"
    }
  } elseif {$y == $oy} {
    if {$ox > $cx1} {
      set x [margin_track $layer_name east [expr {$cx1 - $margin_gap - $half}]]
    } elseif {$ox < $cx0} {
      set x [margin_track $layer_name west [expr {$cx0 + $margin_gap + $half}]]
    } else {
      error "wire $layer_name $points leaves the core sideways"
    }
  } else {
    error "wire $layer_name $points is not straight"
  }
  set points [lreplace $points $index $index [list $x $y]]
  return [list $points [list $layer_name [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] \
    [expr {$y + $half}]]]
}

# Elements of each port net in the margin, as a dict net -> {elements pin_boxes}
# An element is {layer taper points via patch}. A via or patch is kept where its point lies outside the core, a
# wire where one of its ends does. Those that only reach the margin with their metal around a point inside the
# core are left out: the margin then holds less of the released metal, never other metal.
proc margin_kept_elements {file} {
  set core [margin_core]
  set kept [dict create]
  foreach element [margin_read_elements $file] {
    lassign $element net layer taper points via patch
    set ends [expr {[llength $points] == 2 && $via eq "" && ![llength $patch] ? $points : [lrange $points end end]}]
    set outside 0
    foreach point $ends {
      incr outside [margin_point_outside $point $core]
    }
    if {!$outside} continue
    lassign [margin_cross $layer $points $via $patch $core] points box
    if {![dict exists $kept $net]} {
      dict set kept $net [list {} {}]
    }
    lassign [dict get $kept $net] elements boxes
    lappend elements [list $layer $taper $points $via $patch]
    if {[llength $box]} {
      lappend boxes $box
    }
    dict set kept $net [list $elements $boxes]
  }
  return $kept
}

proc margin_strips {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  lassign [margin_core] cx0 cy0 cx1 cy1
  set dx0 [$die xMin]
  set dy0 [$die yMin]
  set dx1 [$die xMax]
  set dy1 [$die yMax]
  return [list [list $dx0 $dy0 $dx1 $cy0] [list $dx0 $cy1 $dx1 $dy1] [list $dx0 $cy0 $cx0 $cy1] \
    [list $cx1 $cy0 $dx1 $cy1]]
}

proc margin_hold_begin {file} {
  global margin_layers margin_property
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set kept [margin_kept_elements $file]

  # Every connected signal port must have released margin wiring
  set moved 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set net [$bterm getNet]
    set name [$net getName]
    if {[llength [$net getITerms]] == 0} {
      # A port that nothing reads has no wire and keeps its pin. The router counts that pin's overlap with the
      # blockage as a violation that it cannot mend, which is gone once the blockages are.
      continue
    }
    if {![dict exists $kept $name]} {
      error "port [$bterm getName] has no released wiring in the margin"
    }
    set boxes [lindex [dict get $kept $name] 1]
    if {![llength $boxes]} {
      error "no released wire of port [$bterm getName] crosses the core edge"
    }

    # Keep the pin as a property, and put the end caps in its place
    set pin {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pin [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      odb::dbBPin_destroy $bpin
    }
    odb::dbStringProperty_create $bterm $margin_property $pin
    set bpin [odb::dbBPin_create $bterm]
    foreach box $boxes {
      lassign $box layer x0 y0 x1 y1
      odb::dbBox_create $bpin [$tech findLayer $layer] $x0 $y0 $x1 $y1
    }
    $bpin setPlacementStatus PLACED
    incr moved
  }

  # Block the margin on the routing layers
  foreach layer_name $margin_layers {
    foreach strip [margin_strips] {
      lassign $strip x0 y0 x1 y1
      set layer [$tech findLayer $layer_name]
      set obstruction [odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1]
      $obstruction setExceptPGNetsObstruction
      $obstruction setEffectiveWidth [$layer getWidth]
    }
  }
  puts "margin: $moved port pins moved to the core edge along [dict size $kept] released margin routes,\
    [expr {4 * [llength $margin_layers]}] margin blockages"
}

# Router's paths of a wire, each as {layer type rule steps}
proc margin_router_paths {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set paths {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_PATH} {
      lappend paths [list [$decoder getLayer] [$decoder getWireType] NULL {}]
      continue
    }
    if {$opcode == $odb::dbWireDecoder_RULE} {
      lset paths end 2 [$decoder getRule]
      continue
    }
    if {$opcode == $odb::dbWireDecoder_POINT} {
      set step [list point {*}[$decoder getPoint]]
    } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
      set step [list point {*}[$decoder getPoint_ext] 0]
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      set step [list tech_via [$decoder getTechVia]]
    } elseif {$opcode == $odb::dbWireDecoder_VIA} {
      set step [list via [$decoder getVia]]
    } elseif {$opcode == $odb::dbWireDecoder_RECT} {
      set step [list rect {*}[$decoder getRect]]
    } elseif {$opcode == $odb::dbWireDecoder_ITERM} {
      set step [list iterm [$decoder getITerm]]
    } elseif {$opcode == $odb::dbWireDecoder_BTERM} {
      set step [list bterm [$decoder getBTerm]]
    } else {
      error "wire of net [[$wire getNet] getName] holds a junction or short, which is not rewritten"
    }
    set path [lindex $paths end]
    lset paths end 3 [linsert [lindex $path 3] end $step]
  }
  return $paths
}

proc margin_encode_path {encoder path} {
  lassign $path layer type rule steps
  if {$rule ne "NULL"} {
    $encoder newPath $layer $type $rule
  } else {
    $encoder newPath $layer $type
  }
  foreach step $steps {
    set values [lassign $step kind]
    switch $kind {
      point {$encoder addPoint {*}$values}
      tech_via {$encoder addTechVia {*}$values}
      via {$encoder addVia {*}$values}
      rect {$encoder addRect {*}$values}
      iterm {$encoder addITerm {*}$values}
      bterm {$encoder addBTerm {*}$values}
    }
  }
}

# Drop the router's stubs that lie on a copied wire from its inner end, and start that wire where each ended
# Returns {paths elements joined}, with no paths where nothing was dropped.
proc margin_join {wire elements boxes} {
  set core [margin_core]
  set paths [margin_router_paths $wire]
  set joined 0
  foreach box $boxes {
    lassign $box layer_name x0 y0 x1 y1
    set end [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]

    # Find the copied wire that ends at this pin
    set found ""
    foreach index [lsearch -all -exact -index 0 $elements $layer_name] {
      lassign [lindex $elements $index] layer taper points via patch
      if {[llength $points] == 2 && $via eq "" && ![llength $patch] && $end in $points} {
        set found $index
        break
      }
    }
    if {$found eq ""} continue
    set points [lindex $elements $found 2]
    set end_index [lsearch -exact $points $end]
    lassign [lindex $points [expr {1 - $end_index}]] outer_x outer_y
    lassign $end x y

    # Find a plain router segment from the pin along the copied wire, ending inside the core
    set tech_layer [[[ord::get_db] getTech] findLayer $layer_name]
    foreach path_index [lsearch -all -exact -index 0 $paths $tech_layer] {
      set steps [lindex $paths $path_index 3]
      set ends [lmap step $steps {lrange $step 1 end}]
      if {[llength $steps] != 2 || [lsearch -not -exact -index 0 $steps point] >= 0 || [llength [join $ends]] != 4 ||
          $end ni $ends} continue
      lassign [lindex $ends [expr {1 - [lsearch -exact $ends $end]}]] other_x other_y
      set along [expr {($other_x == $x && $x == $outer_x) || ($other_y == $y && $y == $outer_y)}]
      set between [expr {($other_x - $x) * ($outer_x - $other_x) >= 0 &&
        ($other_y - $y) * ($outer_y - $other_y) >= 0}]
      if {!$along || !$between || [list $other_x $other_y] eq $end} continue
      if {[margin_point_outside [list $other_x $other_y] $core]} continue
      set paths [lreplace $paths $path_index $path_index]
      lset elements $found 2 $end_index [list $other_x $other_y]
      incr joined
      break
    }
  }
  if {!$joined} {
    set paths {}
  }
  return [list $paths $elements $joined]
}

proc margin_hold_end {file} {
  global margin_layers margin_property margin_join_ends
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set kept [margin_kept_elements $file]

  # Remove the margin blockages, and only those
  set strips [margin_strips]
  set removed 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set rectangle [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[[$box getTechLayer] getName] in $margin_layers && $rectangle in $strips} {
      odb::dbObstruction_destroy $obstruction
      incr removed
    }
  }
  if {$removed != 4 * [llength $margin_layers]} {
    error "$removed margin blockages found, [expr {4 * [llength $margin_layers]}] expected"
  }

  # Give each port its pin back, and add the released margin wiring to its net
  set restored 0
  set added 0
  set joined_total 0
  foreach bterm [$block getBTerms] {
    set property [odb::dbStringProperty_find $bterm $margin_property]
    if {$property eq "NULL"} continue
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    foreach box [$property getValue] {
      lassign $box layer x0 y0 x1 y1
      odb::dbBox_create $bpin [$tech findLayer $layer] $x0 $y0 $x1 $y1
    }
    $bpin setPlacementStatus PLACED
    odb::dbProperty_destroy $property
    incr restored

    set net [$bterm getNet]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      error "net [$net getName] of port [$bterm getName] was not routed"
    }
    set rule [$net getNonDefaultRule]
    lassign [dict get $kept [$net getName]] elements boxes
    set paths {}
    if {$margin_join_ends} {
      lassign [margin_join $wire $elements $boxes] paths elements joined
      incr joined_total $joined
    }
    set encoder [odb::dbWireEncoder]
    if {[llength $paths]} {
      $encoder begin $wire
      foreach path $paths {
        margin_encode_path $encoder $path
      }
    } else {
      $encoder append $wire
    }
    foreach element $elements {
      lassign $element layer_name taper points via patch
      set layer [$tech findLayer $layer_name]
      if {$rule ne "NULL" && !$taper} {
        $encoder newPath $layer ROUTED [$rule getLayerRule $layer]
      } else {
        $encoder newPath $layer ROUTED
      }
      foreach point $points {
        lassign $point x y
        $encoder addPoint $x $y
      }
      if {$via ne ""} {
        $encoder addTechVia [$tech findVia $via]
      }
      if {[llength $patch]} {
        $encoder addRect {*}$patch
      }
      incr added
    }
    $encoder end
  }
  puts "margin: $removed margin blockages removed, $restored port pins restored, $added released path elements\
    added in the margin"
  if {$margin_join_ends} {
    puts "margin: $joined_total copied wires joined at the router's vias, the router's stubs on them dropped"
  }
}

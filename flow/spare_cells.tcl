# Spare-cell groups
#
# Groups of spare gates stand on a grid over the standard-cell area, so that a later logic change can be made in
# the metal layers alone. spare_groups_place runs before global placement and places the groups fixed, so the
# logic is placed around them. spare_flops_clock runs after global placement, before the chains are stitched,
# and clocks each group's flip-flop from the gated branch of its nearest register.
#
# A group holds the cells of spare/mix.txt. Group G names its cells spare_G_KIND_K, spare_G_flop and
# spare_G_tie, and its tie net spare_G_low. Every gate input and the flip-flop's data input are on the tie
# net, and every gate output is left open.

set spare_reach 15.0
set spare_design_reach 14.0
set spare_base_pitch 14.0
# Dense regions: grid, pitch and the margin by which the region's box is widened, in um
# A square grid of 10 um puts four groups within reach of every point, so each region's grid reaches past its
# registers' box by more than half a pitch.
set spare_dense {registers {square 10.0 6.0} estimator {square 10.0 6.0}}
set spare_sample_step 1.0

# Read the group mix: kind, cell and count
proc spare_read_mix {file} {
  set mix {}
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    if {[llength $line] != 3 || ![string is integer -strict [lindex $line 2]]} {
      error "$file: line '$line' is not read"
    }
    lappend mix $line
  }
  close $handle
  return $mix
}

# Read the dense regions: name and box in um
proc spare_read_regions {file} {
  set regions {}
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    if {[llength $line] != 5} {
      error "$file: line '$line' is not read"
    }
    lappend regions $line
  }
  close $handle
  if {![llength $regions]} {
    error "$file holds no regions"
  }
  return $regions
}

# Keep-outs: each macro with its halo, in um
proc spare_keepouts {} {
  global macro_halo_x macro_halo_y
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [expr {double([$box xMin]) / $dbu - $macro_halo_x}] \
      [expr {double([$box yMin]) / $dbu - $macro_halo_y}] \
      [expr {double([$box xMax]) / $dbu + $macro_halo_x}] \
      [expr {double([$box yMax]) / $dbu + $macro_halo_y}]]
  }
  return $boxes
}

proc spare_in_box {x y box} {
  lassign $box x0 y0 x1 y1
  expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}
}

# A point is free when it lies in the core, clear of every keep-out by the given margin
proc spare_free {x y core keepouts {margin 0.0}} {
  lassign $core cx0 cy0 cx1 cy1
  if {$x < $cx0 + $margin || $x > $cx1 - $margin || $y < $cy0 + $margin || $y > $cy1 - $margin} {
    return 0
  }
  foreach box $keepouts {
    lassign $box x0 y0 x1 y1
    if {[spare_in_box $x $y [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] \
        [expr {$y1 + $margin}]]]} {
      return 0
    }
  }
  return 1
}

# Centres of a staggered grid over a box, in um
# Rows stand one pitch apart, the first and last on the box's edges, and the centres two pitches apart along a
# row, offset by one pitch from the row below. Every point of the box then lies within one pitch (Manhattan) of
# a centre.
proc spare_staggered {box pitch} {
  lassign $box x0 y0 x1 y1
  set rows [expr {max(1, int(ceil(($y1 - $y0) / $pitch)))}]
  set step [expr {($y1 - $y0) / $rows}]
  set centres {}
  for {set row 0} {$row <= $rows} {incr row} {
    set y [expr {$y0 + $row * $step}]
    for {set x [expr {$x0 + ($row % 2) * $step}]} {$x < $x1 + $step} {set x [expr {$x + 2 * $step}]} {
      lappend centres [list [expr {min($x, $x1)}] $y]
    }
  }
  return $centres
}

# Centres of a square grid over a box, the box's edges included, in um
proc spare_square {box pitch} {
  lassign $box x0 y0 x1 y1
  set columns [expr {max(1, int(ceil(($x1 - $x0) / $pitch)))}]
  set rows [expr {max(1, int(ceil(($y1 - $y0) / $pitch)))}]
  set centres {}
  for {set row 0} {$row <= $rows} {incr row} {
    for {set column 0} {$column <= $columns} {incr column} {
      lappend centres [list [expr {$x0 + $column * ($x1 - $x0) / $columns}] [expr {$y0 + $row * ($y1 - $y0) / $rows}]]
    }
  }
  return $centres
}

# Centres in columns down a strip between macros, in um
# A strip as narrow as a bank channel takes one column on its centre line; a wider one takes a column for each
# reach's width. Centres stand as far apart down a column as the reach left after the column's half-width allows.
proc spare_columns {box reach} {
  lassign $box x0 y0 x1 y1
  set columns [expr {max(1, int(ceil(($x1 - $x0) / $reach)))}]
  set half [expr {($x1 - $x0) / $columns / 2.0}]
  set count [expr {max(1, int(ceil(($y1 - $y0) / (2.0 * ($reach - $half)))))}]
  set centres {}
  for {set column 0} {$column < $columns} {incr column} {
    for {set index 0} {$index < $count} {incr index} {
      lappend centres [list [expr {$x0 + (2 * $column + 1) * $half}] [expr {$y0 + ($index + 0.5) * ($y1 - $y0) / $count}]]
    }
  }
  return $centres
}

# Grid of group centres in um, each with the name of its grid
# The band above the bank row takes a staggered grid, and each strip between the macros of the bank row, the
# bank channels and the west strip among them, takes columns. Dense regions take a finer grid in place of the
# other centres inside them. Centres that fall on a keep-out are dropped, and any free point still out of reach
# afterwards gets a group of its own.
proc spare_grid {regions} {
  global spare_base_pitch spare_dense spare_design_reach spare_sample_step
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core_box [$block getCoreArea]
  set core [list [expr {double([$core_box xMin]) / $dbu}] [expr {double([$core_box yMin]) / $dbu}] \
    [expr {double([$core_box xMax]) / $dbu}] [expr {double([$core_box yMax]) / $dbu}]]
  lassign $core cx0 cy0 cx1 cy1
  set keepouts [lsort -real -index 0 [spare_keepouts]]

  # Dense regions, widened by their margin and clipped to the core
  # With spare_dense_lift set, a region that reaches down into the macro row's halo starts just above it, so its
  # lowest grid row is not lost to the halo and the registers along the row's top keep four groups in reach.
  set floor $cy0
  if {[info exists ::spare_dense_lift] && $::spare_dense_lift} {
    set floor [expr {[tcl::mathfunc::max {*}[lmap box $keepouts {lindex $box 3}]] + 0.61}]
  }
  set dense {}
  foreach region $regions {
    lassign $region name x0 y0 x1 y1
    if {![dict exists $spare_dense $name]} {
      error "no grid for dense region $name"
    }
    lassign [dict get $spare_dense $name] grid pitch margin
    lappend dense [list $name [expr {max($cx0, $x0 - $margin)}] [expr {max($cy0, $y0 - $margin, $floor)}] \
      [expr {min($cx1, $x1 + $margin)}] [expr {min($cy1, $y1 + $margin)}] $grid $pitch]
  }

  # Band above the bank row, and the strips between its macros
  set band_bottom [tcl::mathfunc::max {*}[lmap box $keepouts {lindex $box 3}]]
  set candidates [lmap centre [spare_staggered [list $cx0 $band_bottom $cx1 $cy1] $spare_base_pitch] {
    list {*}$centre base
  }]
  set strip_left $cx0
  foreach box [concat $keepouts [list [list $cx1 $cy0 $cx1 $band_bottom]]] {
    set strip_right [lindex $box 0]
    if {$strip_right - $strip_left > 1.0} {
      foreach centre [spare_columns [list $strip_left $cy0 $strip_right $band_bottom] $spare_design_reach] {
        lappend candidates [list {*}$centre strip]
      }
    }
    set strip_left [expr {max($strip_left, [lindex $box 2])}]
  }

  # Keep the free centres outside the dense regions, then add the dense grids
  set centres {}
  foreach centre $candidates {
    lassign $centre x y
    set x [expr {min($cx1 - 2.0, max($cx0 + 2.0, $x))}]
    set y [expr {min($cy1 - 0.6, max($cy0 + 0.6, $y))}]
    if {![spare_free $x $y $core $keepouts 0.6]} continue
    set inside 0
    foreach region $dense {
      if {[spare_in_box $x $y [lrange $region 1 4]]} {
        set inside 1
      }
    }
    if {!$inside} {
      lappend centres [list $x $y [lindex $centre 2]]
    }
  }
  # Where two dense grids overlap, a centre within a quarter pitch of one already taken is left out
  foreach region $dense {
    lassign $region name x0 y0 x1 y1 grid pitch
    foreach centre [spare_$grid [list $x0 $y0 $x1 $y1] $pitch] {
      lassign $centre x y
      set x [expr {min($cx1 - 2.0, max($cx0 + 2.0, $x))}]
      set y [expr {min($cy1 - 0.6, max($cy0 + 0.6, $y))}]
      if {![spare_free $x $y $core $keepouts 0.6]} continue
      set taken 0
      foreach other $centres {
        if {[lindex $other 2] ni {base strip} &&
            abs($x - [lindex $other 0]) + abs($y - [lindex $other 1]) < $pitch / 4.0} {
          set taken 1
          break
        }
      }
      if {!$taken} {
        lappend centres [list $x $y $name]
      }
    }
  }

  # Fill any free point still out of reach
  set added 0
  for {set y [expr {$cy0 + $spare_sample_step / 2}]} {$y < $cy1} {set y [expr {$y + $spare_sample_step}]} {
    for {set x [expr {$cx0 + $spare_sample_step / 2}]} {$x < $cx1} {set x [expr {$x + $spare_sample_step}]} {
      if {![spare_free $x $y $core $keepouts]} continue
      set nearest 1e9
      foreach centre $centres {
        set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
        if {$distance < $nearest} {
          set nearest $distance
        }
      }
      if {$nearest <= $spare_design_reach} continue

      # Put the new group a few um further in, where the point allows it
      set best [list $x $y]
      foreach {dx dy} {4 0 -4 0 0 4 0 -4 4 4 -4 4 4 -4 -4 -4} {
        if {[spare_free [expr {$x + $dx}] [expr {$y + $dy}] $core $keepouts 0.6]} {
          set best [list [expr {$x + $dx}] [expr {$y + $dy}]]
          break
        }
      }
      lappend centres [list {*}$best added]
      incr added
    }
  }
  puts "spare grid: [llength $centres] groups, $added of them added where the grid left a point out of reach"
  return $centres
}

# Occupied site spans of each row, from the cells already placed
proc spare_row_spans {} {
  set block [ord::get_db_block]
  set spans {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER PLACED}} continue
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
  }
  return $spans
}

# Give the row whose bottom edge is y, or nothing
proc spare_row_at {rows y} {
  if {[dict exists $rows $y]} {
    return [dict get $rows $y]
  }
  return {}
}

# Place a group's two rows of cells around a centre, in dbu
# Each row takes its cells abutted, and the pair of rows slides along x in site steps, and then a row up or
# down, until it lies inside the rows' extent and clear of taps and other groups.
proc spare_place_group {rows spans_name row_cells centre_x centre_y} {
  upvar $spans_name spans
  set bottoms [lsort -integer [dict keys $rows]]
  set first [lindex $bottoms 0]
  set height [dict get $rows $first height_dbu]
  set row_index [expr {int(round(double($centre_y - $first) / $height - 1))}]
  set widths [lmap cells $row_cells {
    set width 0
    foreach inst $cells {
      incr width [[$inst getMaster] getWidth]
    }
    set width
  }]
  foreach row_shift {0 1 -1 2 -2 3 -3 4 -4} {
    set bottom [expr {$first + ($row_index + $row_shift) * $height}]
    if {![dict exists $rows $bottom] || ![dict exists $rows [expr {$bottom + $height}]]} continue
    set pair [list [dict get $rows $bottom] [dict get $rows [expr {$bottom + $height}]]]
    set site [dict get [lindex $pair 0] site_dbu]
    set origin [dict get [lindex $pair 0] x0]
    set start [expr {$origin + int(($centre_x - [lindex $widths 0] / 2 - $origin) / $site) * $site}]
    foreach shift {0 2 -2 4 -4 6 -6 8 -8 10 -10 13 -13 16 -16 20 -20 25 -25 30 -30 40 -40} {
      set x [expr {$start + $shift * $site}]
      set fits 1
      foreach row $pair width $widths {
        set x_end [expr {$x + $width}]
        set inside 0
        foreach segment [dict get $row segments] {
          if {$x >= [lindex $segment 0] && $x_end <= [lindex $segment 1]} {
            set inside 1
          }
        }
        set y [dict get $row y]
        if {$inside && [dict exists $spans $y]} {
          foreach span [dict get $spans $y] {
            if {$x < [lindex $span 1] && $x_end > [lindex $span 0]} {
              set inside 0
              break
            }
          }
        }
        if {!$inside} {
          set fits 0
          break
        }
      }
      if {!$fits} continue

      # Place both rows and take their spans
      foreach row $pair cells $row_cells width $widths {
        set cell_x $x
        set y [dict get $row y]
        foreach inst $cells {
          $inst setOrient [dict get $row orient]
          $inst setLocation $cell_x $y
          $inst setPlacementStatus FIRM
          incr cell_x [[$inst getMaster] getWidth]
        }
        dict lappend spans $y [list $x [expr {$x + $width}]]
      }
      return 1
    }
  }
  return 0
}

# Rows by bottom edge, with their site, orientation and segments
proc spare_rows {} {
  set block [ord::get_db_block]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set segment [list [$box xMin] [$box xMax]]
    if {[dict exists $rows $y]} {
      dict with rows $y {
        lappend segments $segment
      }
    } else {
      dict set rows $y [dict create y $y x0 [lindex [$row getOrigin] 0] site_dbu [$row getSpacing] \
        orient [$row getOrient] height_dbu [[$row getSite] getHeight] segments [list $segment]]
    }
  }
  return $rows
}

# Create, tie and place every group, fixed
proc spare_groups_place {mix_file regions_file} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set mix [spare_read_mix $mix_file]
  set centres [spare_grid [spare_read_regions $regions_file]]
  set scan_enable [$block findNet scan_en]
  if {$scan_enable eq "NULL"} {
    error "no scan_en net"
  }

  # Make sure that every cell of the mix exists
  foreach entry $mix {
    if {[$db findMaster [lindex $entry 1]] eq "NULL"} {
      error "no cell [lindex $entry 1] for spare kind [lindex $entry 0]"
    }
  }

  set rows [spare_rows]
  set spans [spare_row_spans]
  set group 0
  set counts {}
  set unplaced 0
  foreach centre $centres {
    lassign $centre x y grid
    set prefix [format "spare_%03d" $group]
    set low [odb::dbNet_create $block ${prefix}_low]

    # Create the group's cells, the larger ones first so that the two rows come out even
    set cells {}
    foreach entry $mix {
      lassign $entry kind master_name count
      set master [$db findMaster $master_name]
      for {set index 0} {$index < $count} {incr index} {
        set name [expr {$kind in {flop tie} ? "${prefix}_$kind" : "${prefix}_${kind}_$index"}]
        lappend cells [list [$master getWidth] $kind [odb::dbInst_create $block $master $name]]
        dict incr counts $kind
      }
    }
    set cells [lsort -integer -decreasing -index 0 $cells]
    set rows_a {}
    set rows_b {}
    set width_a 0
    set width_b 0
    foreach cell $cells {
      if {$width_a <= $width_b} {
        lappend rows_a [lindex $cell 2]
        incr width_a [lindex $cell 0]
      } else {
        lappend rows_b [lindex $cell 2]
        incr width_b [lindex $cell 0]
      }
    }

    # Tie every input low and leave every output open
    foreach cell $cells {
      lassign $cell width kind inst
      if {$kind eq "tie"} {
        [$inst findITerm L] connect $low
        $inst setDoNotTouch 1
        continue
      }
      if {$kind eq "flop"} {
        [$inst findITerm D] connect $low
        [$inst findITerm SE] connect $scan_enable
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $low
        }
      }
      $inst setDoNotTouch 1
    }

    $low setDoNotTouch 1

    # Place the two rows at the grid point
    if {![spare_place_group $rows spans [list $rows_a $rows_b] [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]} {
      puts "spare group $prefix found no room near ($x, $y)"
      incr unplaced
    }
    incr group
  }
  if {$unplaced} {
    error "$unplaced spare groups found no room"
  }
  global_connect
  puts "placed $group spare groups: [join [lmap {kind count} $counts {list $kind $count}] {, }]"
  return $group
}

# Give the clock gate or port behind a clock net, through buffers and inverters
proc spare_clock_source {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return [list gate $driver]
    }
    if {![regexp {^(BUF|INV|HB|CKINV)} $master]} {
      return {}
    }
    set net {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "" || $net eq "NULL"} {
      return {}
    }
  }
  return {}
}

# Give the clock port of a clock net, through buffers and clock gates
proc spare_clock_domain {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set source [spare_clock_source $net]
    if {[lindex $source 0] eq "port"} {
      return [lindex $source 1]
    }
    if {[lindex $source 0] ne "gate"} {
      return ""
    }
    set net [[[lindex $source 1] findITerm CLK] getNet]
  }
  return ""
}

proc spare_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Give the centre of each group's cells, by group name
proc spare_group_centres {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(spare_\d+)_} [$inst getName] -> group]} continue
    set box [$inst getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[dict exists $boxes $group]} {
      lassign [dict get $boxes $group] x0 y0 x1 y1
      set corners [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
    dict set boxes $group $corners
  }
  dict map {group box} $boxes {
    lassign $box x0 y0 x1 y1
    list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
  }
}

# Give the sinks of a clock net as their clock pins, through buffers, inverters and further clock gates
proc spare_branch_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match spare_* [$inst getName]]} continue
    if {![regexp {^(ICG|BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
      lappend sinks $iterm
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend sinks {*}[spare_branch_sinks [$output getNet]]
      }
    }
  }
  return $sinks
}

# Match an instance name with a pattern in which only * and ? are wild
# The database keeps the netlist's escaped brackets, as in u_lane\[0\], and a pattern spells them plainly.
proc spare_name_match {pattern name} {
  string match [string map {[ \\[ ] \\]} $pattern] [string map {\\ ""} $name]
}

# Tell whether a net comes from port scan_en through buffers and an even count of inverters
proc spare_scan_enabled {net} {
  set inverted 0
  for {set step 0} {$step < 32 && $net ne "NULL"} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_en"} {
        return [expr {!$inverted}]
      }
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return 0
    }
    # Take clock inverters and delay cells too, as the spare-cell check does, since repair may use them
    set master [[$driver getInst] getMaster]
    if {[regexp {^(INV|CKINV)} [$master getName]]} {
      set inverted [expr {!$inverted}]
    } elseif {![regexp {^(BUF|HB|CKBUF)} [$master getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# Clock each spare flip-flop from a root clock gate's branch near its group
# The domain around a group is that of most registers within reach of the group's centre, or that of the
# nearest register where none is in reach. The flip-flop joins the clock net of the register of that domain
# nearest to the group's centre whose clock comes straight from a root gate, the gate that a unit's clock passes
# first. The tree builder takes it as a sink of that gate's branch, and the chains are stitched with it in its
# domain. A gate that synthesis inferred for a register's enable opens only when that register loads, so a
# spare flip-flop behind it could not serve a register that loads every cycle, and equivalence could not decide
# its next state.
proc spare_flops_clock {} {
  set block [ord::get_db_block]
  set registers {}
  set spares {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[string match spare_* [$inst getName]]} {
      lappend spares $inst
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    set source [spare_clock_source $net]
    set root_gated 0
    if {[lindex $source 0] eq "gate" && [[[lindex $source 1] findITerm GCLK] getNet] eq $net} {
      set root_gated [expr {[lindex [spare_clock_source [[[lindex $source 1] findITerm CLK] getNet]] 0] eq "port"}]
    }
    lappend registers [list {*}[spare_centre $inst] [spare_clock_domain $net] $root_gated $net]
  }
  set centres [spare_group_centres]
  set reach [expr {round($::spare_reach * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set clocked 0
  foreach spare $spares {
    lassign [dict get $centres [regsub {_flop$} [$spare getName] ""]] x y
    set counts {}
    set nearest {}
    set nearest_distance 1e18
    foreach register $registers {
      set distance [expr {abs([lindex $register 0] - $x) + abs([lindex $register 1] - $y)}]
      if {$distance <= $reach} {
        dict incr counts [lindex $register 2]
      }
      if {$distance < $nearest_distance} {
        set nearest_distance $distance
        set nearest $register
      }
    }
    set domain [lindex $nearest 2]
    if {[dict size $counts]} {
      set domain [lindex [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 $counts]] 0]
    }
    if {$domain ni {clk hclk}} {
      error "the register nearest to [$spare getName] has no clock domain"
    }
    set leaf {}
    set leaf_distance 1e18
    foreach register $registers {
      if {[lindex $register 2] ne $domain || ![lindex $register 3]} continue
      set distance [expr {abs([lindex $register 0] - $x) + abs([lindex $register 1] - $y)}]
      if {$distance < $leaf_distance} {
        set leaf_distance $distance
        set leaf [lindex $register 4]
      }
    }
    if {$leaf eq ""} {
      error "no register of $domain behind a root clock gate for [$spare getName]"
    }
    [$spare findITerm CLK] connect $leaf
    incr clocked
  }
  puts "clocked $clocked spare flip-flops from branches of root clock gates"

  # Spare flip-flops behind every root gate
  # With spare_flops_per_root_gate set to N, a root gate of clk or hclk left with fewer than N spare flip-flops
  # takes those of the groups nearest to its sinks. A gate that spare_gate_anchors names (gate pattern, then
  # register pattern) takes its N from the groups nearest to those registers, even when it has enough already.
  # Flip-flops of the gate's own domain are taken first, because the check wants each one in the domain of most
  # registers around its group. A domain with too few spare groups near a small gate, such as hclk beside the
  # channel's core side, gives its gate the nearest of the other domain, which the check allows to a gate at its
  # least count. No flip-flop is taken from a gate that would then keep fewer than N.
  global spare_flops_per_root_gate spare_gate_anchors
  if {![info exists spare_flops_per_root_gate] || $spare_flops_per_root_gate in {"" 0}} return
  set wanted $spare_flops_per_root_gate
  set anchors [expr {[info exists spare_gate_anchors] ? $spare_gate_anchors : {}}]
  set dbu [$block getDbUnitsPerMicron]

  # Find the root gates of clk and hclk that pass the clock in scan shift
  # The table's SRAM gate holds its test enable low, because the SRAM must not be clocked in shift, so a spare
  # flip-flop behind it could not shift its chain.
  set gate_domain {}
  set gate_net {}
  set count {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set source [spare_clock_source [[$inst findITerm CLK] getNet]]
    if {[lindex $source 0] ne "port" || [lindex $source 1] ni {clk hclk}} continue
    if {![spare_scan_enabled [[$inst findITerm SE] getNet]]} {
      puts "root clock gate [$inst getName] is closed in scan shift and takes no spare flip-flop"
      continue
    }
    dict set gate_domain [$inst getName] [lindex $source 1]
    dict set gate_net [$inst getName] [[$inst findITerm GCLK] getNet]
    dict set count [$inst getName] 0
  }

  # Count the spare flip-flops of each gate
  set owner {}
  foreach spare $spares {
    set gate [[lindex [spare_clock_source [[$spare findITerm CLK] getNet]] 1] getName]
    dict set owner $spare $gate
    dict incr count $gate
  }

  # Anchor each gate on the registers named for it, or else on its sinks
  set points {}
  set anchored {}
  dict for {gate net} $gate_net {
    set found {}
    dict for {gate_pattern register_pattern} $anchors {
      if {![spare_name_match $gate_pattern $gate]} continue
      foreach inst [$block getInsts] {
        if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]] && [spare_name_match $register_pattern [$inst getName]]} {
          lappend found [spare_centre $inst]
        }
      }
      if {![llength $found]} {
        error "no register matches $register_pattern for root clock gate $gate"
      }
      lappend anchored $gate
    }
    if {![llength $found]} {
      foreach iterm [spare_branch_sinks $net] {
        set box [$iterm getBBox]
        lappend found [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
    if {![llength $found]} {
      lappend found [spare_centre [$block findInst $gate]]
    }
    dict set points $gate $found
  }

  # Serve the anchored gates first, then the others by name
  set kept {}
  set served {}
  foreach gate [concat $anchored [lsort [dict keys $gate_domain]]] {
    if {$gate in $served || ($gate ni $anchored && [dict get $count $gate] >= $wanted)} continue
    lappend served $gate
    set domain [dict get $gate_domain $gate]

    # Sort the spare flip-flops by their group's distance, those of the gate's own domain first
    set candidates {}
    foreach spare $spares {
      set foreign [expr {[dict get $gate_domain [dict get $owner $spare]] ne $domain}]
      lassign [dict get $centres [regsub {_flop$} [$spare getName] ""]] x y
      set nearest 1e18
      foreach point [dict get $points $gate] {
        set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
        if {$distance < $nearest} {
          set nearest $distance
        }
      }
      lappend candidates [list $nearest [$spare getName] $spare $foreign]
    }
    set candidates [lsort -integer -index 3 [lsort -real -index 0 [lsort -index 1 $candidates]]]

    # Take the nearest from gates that keep enough
    set have [expr {$gate in $anchored ? 0 : [dict get $count $gate]}]
    set report {}
    foreach candidate $candidates {
      if {$have >= $wanted} break
      lassign $candidate distance name spare foreign
      set from [dict get $owner $spare]
      set text "$name [format %.2f [expr {double($distance) / $dbu}]] um"
      if {$from eq $gate} {
        if {$gate in $anchored} {
          dict set kept $spare 1
          lappend report "$text kept"
          incr have
        }
        continue
      }
      if {[dict exists $kept $spare] || [dict get $count $from] <= $wanted} continue
      [$spare findITerm CLK] disconnect
      [$spare findITerm CLK] connect [dict get $gate_net $gate]
      dict incr count $from -1
      dict incr count $gate
      dict set owner $spare $gate
      dict set kept $spare 1
      lappend report "$text from $from"
      incr have
    }
    if {$have < $wanted} {
      error "root clock gate $gate ($domain) found $have of $wanted spare flip-flops that another gate could spare"
    }
    puts "spare flip-flops for $gate ($domain): [join $report {, }]"
  }

  # Report the least count
  lassign [lsort -integer -stride 2 -index 1 [lsort -stride 2 $count]] gate least
  puts "root clock gates of clk and hclk: [dict size $count], least $least spare flip-flops at $gate"
}

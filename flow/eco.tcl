# Routed ECO

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
open_corners 11_detail_route

set report_dir $layout_dir/reports
file mkdir $report_dir

# Record each cell's master, place and nets
proc cell_records {} {
  set records {}
  foreach inst [[ord::get_db_block] getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend pins [[$iterm getMTerm] getName] [$net getName]
      }
    }
    dict set records [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $pins]
  }
  return $records
}

# List each cell's master
proc cell_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    lappend masters [[$inst getMaster] getName]
  }
  return $masters
}

# Name the nets of every cell that was added, removed, resized, moved or rewired
proc touched_nets {before} {
  set block [ord::get_db_block]
  set after [cell_records]
  set names {}
  dict for {name record} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $record} {
      foreach {pin net} [lindex $record 3] {
        dict set names $net 1
      }
      if {[dict exists $before $name]} {
        foreach {pin net} [lindex [dict get $before $name] 3] {
          dict set names $net 1
        }
      }
    }
  }
  dict for {name record} $before {
    if {![dict exists $after $name]} {
      foreach {pin net} [lindex $record 3] {
        dict set names $net 1
      }
    }
  }
  set nets {}
  foreach name [dict keys $names] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend nets $net
    }
  }
  return $nets
}

# Find what is left on the routed design
set markers [router_markers $report_dir/eco_check_before.rpt]
set antennas [check_antennas]
extract_corners $layout_dir/11_detail_route.spef
report_corners "before ECO"
set setup_slack [corner_slack slow max]
set hold_slack [expr {min([corner_slack slow min], [corner_slack fast min])}]
puts "before ECO: setup $setup_slack ps, hold $hold_slack ps, $markers router markers, $antennas antenna violations"

# Keep the routed design where nothing fails and no power is to be recovered
# Extraction drops the router's patches from this session, so the saved stage is copied rather than written.
if {$setup_slack >= 0 && $hold_slack >= 0 && $markers == 0 && $antennas == 0 && $recover_power_percent == 0} {
  puts "nothing to mend, 11_detail_route is kept as 12_eco"
  foreach extension {odb def} {
    file copy -force $layout_dir/11_detail_route.$extension $layout_dir/12_eco.$extension
  }
} else {
  # Repair on the extracted wires
  # Repairs aim at the margins of the earlier stages. Only new and resized cells and their neighbours move, and
  # the router redoes the nets that they touch.
  remove_fillers
  set before [cell_records]
  global_route -start_incremental

  # Downsize cells and raise their threshold voltage on paths with slack, keeping a setup margin
  # The repair takes its whole step back where it would end below the margin, so the margins are tried from the
  # smallest up, and the first step that changes a cell is kept alone. Hold repair below restores what the
  # slower cells take from hold.
  if {$recover_power_percent > 0} {
    foreach margin $recover_power_setup_margins {
      set masters [cell_masters]
      repair_timing -recover_power $recover_power_percent -setup_margin $margin
      if {[cell_masters] ne $masters} {
        report_corners "power recovered to a margin of $margin ps"
        break
      }
      puts "power recovery to a margin of $margin ps changed no cell"
    }
  }

  repair_design
  repair_timing -setup -setup_margin 5
  repair_timing -hold -hold_margin $eco_hold_margin
  detailed_placement
  check_placement

  # Remove the wires of the touched nets
  set touched [touched_nets $before]
  foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO touched [llength $touched] nets"
  global_route -end_incremental

  # Route again, mend what the check finds, and fill
  detailed_route -output_drc $report_dir/eco_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
  set markers [router_markers $report_dir/eco_check_after.rpt]
  if {$markers} {
    detailed_route -output_drc $report_dir/eco_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
    set markers [router_markers $report_dir/eco_check_after.rpt]
  }
  puts "after ECO: $markers router markers, [check_antennas] antenna violations"
  filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
  global_connect
  check_placement

  save_stage 12_eco
}

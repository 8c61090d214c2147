# ECO 1 on the routed database

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow corners.tcl]
open_corners start

set block [ord::get_db_block]
set db [ord::get_db]
set report_dir $layout_dir/reports
file mkdir $report_dir

# Time the start database
extract_corners $layout_dir/start.spef
report_corners "before ECO"
report_checks -path_delay max -through [get_pins -hierarchical u_cdc.u_core.drop_count*/D] -digits 1 \
  > $report_dir/counters_before.rpt

# Find registers by their RTL names
# Each register cell keeps its RTL name, with the brackets escaped and the synthesis suffix after a dollar sign.
set registers {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  set suffix [string first "\$" $name]
  if {$suffix > 0} {
    dict lappend registers [string range $name 0 [expr {$suffix - 1}]] $inst
  }
}

proc register {name} {
  global registers
  if {![dict exists $registers $name] || [llength [dict get $registers $name]] != 1} {
    error "register $name is not one cell"
  }
  return [dict get $registers $name]
}

# Give the net on a register's inverted output
proc register_qn {name} {
  return [[[register $name] findITerm QN] getNet]
}

# Give the cell that drives a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "net [$net getName] has no driving cell"
}

# Give the cell on the D pin of a register, which must be the reset AND gate of a counter bit
proc reset_gate {name} {
  set net [[[register $name] findITerm D] getNet]
  set gate [net_driver $net]
  if {![string match AND2x* [[$gate getMaster] getName]]} {
    error "$name is fed by [[$gate getMaster] getName], not by its reset AND gate"
  }
  return $gate
}

# Add a cell and join its pins to nets
# New cells take the prefix eco1_gate_ and new nets eco1_. A pin given a name that is not yet a net gets a new net.
set added_cells {}
proc add_cell {name master connections} {
  global block db added_cells
  set inst [odb::dbInst_create $block [$db findMaster $master] eco1_gate_$name]
  foreach {pin net} $connections {
    if {[string match "eco1_*" $net]} {
      set object [$block findNet $net]
      if {$object eq "NULL"} {
        set object [odb::dbNet_create $block $net]
      }
    } else {
      set object $net
    }
    [$inst findITerm $pin] connect $object
  }
  lappend added_cells $inst
  return $inst
}

# Move one pin to another net
set left_nets {}
proc reconnect {inst pin net} {
  global block left_nets
  set iterm [$inst findITerm $pin]
  lappend left_nets [$iterm getNet]
  $iterm disconnect
  $iterm connect [expr {[string match "eco1_*" $net] ? [$block findNet $net] : $net}]
}

# Registers that the change reads
set state0_n [register_qn u_cdc.u_core.state\[0\]]
set state1_n [register_qn u_cdc.u_core.state\[1\]]
set config_n [register_qn u_cdc.u_core.command_config]
set table_n [register_qn u_cdc.u_core.command_table]
set write_n [register_qn u_cdc.u_core.command_write]
set word0_n [register_qn u_cdc.u_core.command_word\[0\]]
set word1_n [register_qn u_cdc.u_core.command_word\[1\]]
set close_valid_n [register_qn u_in.close_valid]
set close_accept_n [register_qn u_in.close_accept]

# Keep every cell of the start database where it stands
set start_status {}
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
puts "ECO start: [dict size $start_status] cells locked"
global_route -start_incremental

# Decode a core write to a counter
# A write executes in state EXECUTE (state 1) with neither the configuration nor the table flag. Word 1 is
# DROP_COUNT and word 2 is SYMBOL_COUNT.
add_cell register_command AND3x1_ASAP7_75t_R [list A $state1_n B $config_n C $table_n Y eco1_register_command]
add_cell drop_write NOR3x1_ASAP7_75t_R [list A $state0_n B $write_n C $word0_n Y eco1_drop_write]
add_cell drop_clear NAND3x1_ASAP7_75t_R [list A eco1_drop_write B eco1_register_command C $word1_n Y eco1_drop_clear_n]
add_cell symbol_write NOR3x1_ASAP7_75t_R [list A $state0_n B $write_n C $word1_n Y eco1_symbol_write]
add_cell symbol_clear NAND3x1_ASAP7_75t_R [list A eco1_symbol_write B eco1_register_command C $word0_n \
  Y eco1_symbol_clear_n]

# Clear the counters
# Each counter bit is the AND of its next value and the core reset. The reset input of every bit now takes
# the reset AND no clear, and bit 0 is set again when the clear meets the counted event.
foreach counter {drop symbol} {
  set gates {}
  for {set bit 0} {$bit < 16} {incr bit} {
    lappend gates [reset_gate "u_cdc.u_core.${counter}_count\[$bit\]"]
  }
  set reset_net [[[lindex $gates 0] findITerm B] getNet]
  add_cell ${counter}_keep AND2x4_ASAP7_75t_R [list A $reset_net B eco1_${counter}_clear_n Y eco1_${counter}_keep]
  foreach gate $gates {
    reconnect $gate B eco1_${counter}_keep
  }

  # Bit 0 takes the event that meets the clear
  set register [register "u_cdc.u_core.${counter}_count\[0\]"]
  set kept [[[lindex $gates 0] findITerm Y] getNet]
  if {$counter eq "drop"} {
    add_cell drop_clear_close NOR2x1_ASAP7_75t_R [list A eco1_drop_clear_n B $close_valid_n Y eco1_drop_clear_close]
    add_cell drop_restart AND3x1_ASAP7_75t_R [list A eco1_drop_clear_close B $close_accept_n C $reset_net \
      Y eco1_drop_restart]
  } else {
    add_cell symbol_clear_close NOR3x1_ASAP7_75t_R [list A eco1_symbol_clear_n B $close_valid_n C $close_accept_n \
      Y eco1_symbol_clear_close]
    add_cell symbol_restart AND2x2_ASAP7_75t_R [list A eco1_symbol_clear_close B $reset_net Y eco1_symbol_restart]
  }
  add_cell ${counter}_next0 OR2x2_ASAP7_75t_R [list A $kept B eco1_${counter}_restart Y eco1_${counter}_next0]
  reconnect $register D eco1_${counter}_next0
}

# Read ID 0x504E4302
# Revision 1 read 0x504E4301, so a register read at word address 0 now clears bit 0 and sets bit 1 at the
# output buffers of ahb_hrdata.
add_cell access_valid INVx1_ASAP7_75t_R [list A [register_qn u_ahb.access_valid] Y eco1_access_valid]
add_cell id_low AND4x1_ASAP7_75t_R [list A [register_qn u_ahb.access_address\[2\]] \
  B [register_qn u_ahb.access_address\[3\]] C [register_qn u_ahb.access_address\[4\]] \
  D [register_qn u_ahb.access_address\[5\]] Y eco1_id_low]
add_cell id_high AND4x1_ASAP7_75t_R [list A [register_qn u_ahb.access_address\[6\]] \
  B [register_qn u_ahb.access_address\[7\]] C [register_qn u_ahb.access_channel] D eco1_access_valid \
  Y eco1_id_high]
add_cell id_read_n NAND2x1_ASAP7_75t_R [list A eco1_id_low B eco1_id_high Y eco1_id_read_n]
add_cell id_read INVx1_ASAP7_75t_R [list A eco1_id_read_n Y eco1_id_read]
foreach bit {0 1} master {AND2x2_ASAP7_75t_R OR2x2_ASAP7_75t_R} select {eco1_id_read_n eco1_id_read} {
  set port_net [[$block findBTerm "ahb_hrdata\[$bit\]"] getNet]
  set buffer [net_driver $port_net]
  set read_net [[$buffer findITerm A] getNet]
  add_cell id_bit$bit $master [list A $read_net B $select Y eco1_read_data$bit]
  reconnect $buffer A eco1_read_data$bit
}
puts "ECO added [llength $added_cells] cells"

# Place each new cell at the middle of its loads
# A cell that drives only new cells waits until they are placed. The placer then moves only the new cells, into
# the nearest free sites.
proc load_middle {inst} {
  global added_cells
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    foreach load [[$iterm getNet] getITerms] {
      set load_inst [$load getInst]
      if {$load_inst eq $inst || ([lsearch -exact $added_cells $load_inst] >= 0
                                  && [$load_inst getPlacementStatus] ne "PLACED")} continue
      set box [$load_inst getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set waiting $added_cells
while {[llength $waiting]} {
  set next {}
  foreach inst $waiting {
    set middle [load_middle $inst]
    if {$middle eq ""} {
      lappend next $inst
    } else {
      $inst setLocation {*}$middle
      $inst setPlacementStatus PLACED
    }
  }
  if {[llength $next] == [llength $waiting]} {
    error "[llength $next] new cells drive nothing placed"
  }
  set waiting $next
}

# Clear fillers around each new cell
# Only fillers within a few rows and microns of a new cell give way, and those that the placed cells leave free
# come back under their own names.
set window_x 3000
set window_y 1500
set seeds {}
foreach inst $added_cells {
  lappend seeds [$inst getLocation]
}
set cleared {}
foreach filler [$block getInsts] {
  set master [[$filler getMaster] getName]
  if {![string match FILLER* $master]} continue
  lassign [$filler getLocation] filler_x filler_y
  foreach seed $seeds {
    lassign $seed x y
    if {abs($filler_x - $x) <= $window_x && abs($filler_y - $y) <= $window_y} {
      dict set cleared [$filler getName] [list $master $filler_x $filler_y [$filler getOrient]]
      odb::dbInst_destroy $filler
      break
    }
  }
}
puts "ECO cleared [dict size $cleared] fillers around the new cells"
global_connect
detailed_placement
check_placement
foreach inst $added_cells {
  set location [$inst getLocation]
  puts [format "placed %s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {[lindex $location 0] / 1000.0}] [expr {[lindex $location 1] / 1000.0}]]
}

# Route the nets that the change touched
# Every net of a new cell and every net that lost a pin loses its wires, and the router draws them again.
set touched {}
foreach inst $added_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net $left_nets {
  dict set touched [$net getName] $net
}
set touched_file [open $report_dir/eco1_touched_nets.txt w]
dict for {name net} $touched {
  puts $touched_file $name
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
close $touched_file
puts "ECO touched [dict size $touched] nets"
global_route -end_incremental
detailed_route -output_drc $report_dir/eco1_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
set markers [router_markers $report_dir/eco1_check.rpt]
set antennas [check_antennas]
puts "after routing: $markers router markers, $antennas antenna violations"

# Put back the fillers that the new cells left free
proc overlaps {box cells} {
  foreach inst $cells {
    set other [$inst getBBox]
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax]
        && [$other yMin] < [$box yMax]} {
      return 1
    }
  }
  return 0
}

set displaced {}
dict for {name record} $cleared {
  lassign $record master x y orient
  set filler [odb::dbInst_create $block [$db findMaster $master] $name]
  $filler setOrient $orient
  $filler setLocation $x $y
  if {[overlaps [$filler getBBox] $added_cells]} {
    lappend displaced $name
    odb::dbInst_destroy $filler
  } else {
    $filler setPlacementStatus [dict get $start_status $name]
  }
}
set displaced_file [open $report_dir/eco1_displaced_fillers.txt w]
puts $displaced_file [join [lsort -dictionary $displaced] \n]
close $displaced_file
puts "ECO displaced [llength $displaced] fillers"

# Fill what is left of their sites
filler_placement -prefix eco1_filler_ {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

# Release the start cells
foreach inst [$block getInsts] {
  set name [$inst getName]
  $inst setPlacementStatus [expr {[dict exists $start_status $name] ? [dict get $start_status $name] : "PLACED"}]
}
save_stage 12_eco

# Time the changed layout
extract_corners $layout_dir/12_eco.spef
report_corners "after ECO"
report_checks -path_delay max -through [get_pins eco1_gate_*/Y] -group_path_count 3 -digits 1 > $report_dir/eco1_setup.rpt
report_checks -path_delay min -through [get_pins eco1_gate_*/Y] -group_path_count 3 -digits 1 -scenes fast \
  > $report_dir/eco1_hold_fast.rpt

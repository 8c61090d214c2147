# ECO 2 on the spare-cell base's routed database

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow corners.tcl]
open_corners start

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_dir $layout_dir/reports
file mkdir $report_dir
set plan_only [expr {[info exists ::env(ECO2_PLAN_ONLY)] && $::env(ECO2_PLAN_ONLY)}]
set reach_um 15.0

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

# The flip-flops have only an inverted output
proc register_qn {name} {
  return [[[register $name] findITerm QN] getNet]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "net [$net getName] has no driving cell"
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "[$inst getName] has no output"
}

# Give the loads of a net whose cell matches a pattern, as instance and pin pairs
proc loads_matching {net pattern} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[string match $pattern [master_of [$iterm getInst]]]} {
      lappend loads [list [$iterm getInst] [[$iterm getMTerm] getName]]
    }
  }
  return $loads
}

proc only {items what} {
  if {[llength $items] != 1} {
    error "expected one $what, found [llength $items]"
  }
  return [lindex $items 0]
}

# Follow a net through an inverter to the register that drives it
proc through_inverter {net} {
  set driver [net_driver $net]
  if {![string match INV* [master_of $driver]]} {
    error "[$net getName] is not driven by an inverter"
  }
  return [only [input_nets $driver] "inverter input"]
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance_um {a b} {
  global dbu
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  expr {double(abs($ax - $bx) + abs($ay - $by)) / $dbu}
}

# Registers and nets of revision 2 that the change reads
# The saturation term is the root of the OR tree over the inverted counter bits. It feeds one NAND2, which gives
# the inverted increment (drop and not saturated), and one AND3, which gives the increment into bit 1.
set count_qn {}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend count_qn [register_qn "u_cdc.u_core.drop_count\[$bit\]"]
}
proc or_tree_root {net} {
  while 1 {
    set next [loads_matching $net OR*]
    if {![llength $next]} break
    set net [output_net [lindex [only $next "OR load of [$net getName]"] 0]]
  }
  return $net
}
set not_saturated [or_tree_root [lindex $count_qn 15]]
proc cone_leaves {net} {
  set driver [net_driver $net]
  if {![string match OR* [master_of $driver]]} {
    return [list $net]
  }
  set leaves {}
  foreach input [input_nets $driver] {
    lappend leaves {*}[cone_leaves $input]
  }
  return $leaves
}
if {[lsort [lmap net [cone_leaves $not_saturated] {$net getName}]] ne [lsort [lmap net $count_qn {$net getName}]]} {
  error "[$not_saturated getName] is not the OR of all 16 inverted DROP_COUNT bits"
}
lassign [only [loads_matching $not_saturated NAND2*] "NAND2 on the saturation term"] increment_gate increment_pin
lassign [only [loads_matching $not_saturated AND3*] "AND3 on the saturation term"] carry_gate carry_pin
set increment_n [output_net $increment_gate]
set drop [[$increment_gate findITerm [expr {$increment_pin eq "A" ? "B" : "A"}]] getNet]
if {[[$carry_gate findITerm A] getNet] ne $drop} {
  error "[$carry_gate getName] does not read the drop on pin A"
}
set count0 [[$carry_gate findITerm B] getNet]
if {[through_inverter $count0] ne [lindex $count_qn 0]} {
  error "[$carry_gate getName] does not read DROP_COUNT bit 0 on pin B"
}

# Bit 15 of the counter only rises
# Revision 2's counter never passed 65,535, so synthesis gave bit 15 the next state keep and (the carry into bit
# 14, bit 14 or bit 15), in one AO32 behind the reset gate.
set bit15_register [register "u_cdc.u_core.drop_count\[15\]"]
set bit15_reset_gate [net_driver [[$bit15_register findITerm D] getNet]]
set bit15_mux [net_driver [[$bit15_reset_gate findITerm A] getNet]]
if {![string match AO32* [master_of $bit15_mux]] ||
    [[$bit15_mux findITerm A1] getNet] ne [[$bit15_mux findITerm B1] getNet] ||
    [through_inverter [[$bit15_mux findITerm A3] getNet]] ne [lindex $count_qn 14] ||
    [through_inverter [[$bit15_mux findITerm B2] getNet]] ne [lindex $count_qn 15]} {
  error "DROP_COUNT bit 15 is not keep and (carry and bit 14, or bit 15) in one AO32"
}
set carry14 [[$bit15_mux findITerm A2] getNet]
set count14 [[$bit15_mux findITerm A3] getNet]
set count15 [[$bit15_mux findITerm B2] getNet]

# The drop is close_valid and not close_accept, both from the input stage
set drop_driver [net_driver $drop]
if {![string match AND2* [master_of $drop_driver]]} {
  error "the drop net [$drop getName] is not driven by an AND2"
}

# The counter's keep term is low in the cycle of a clear or a core reset, and its inverter reads the clear-or-reset net
set carry_net [output_net $carry_gate]
lassign [only [loads_matching $carry_net OA211*] "OA211 on the bit 1 carry"] bit1_gate bit1_pin
set keep_count [[$bit1_gate findITerm C] getNet]
set clear_or_reset [through_inverter $keep_count]
set clear_or_reset_driver [net_driver $clear_or_reset]
if {![string match AO21* [master_of $clear_or_reset_driver]] ||
    [through_inverter [[$clear_or_reset_driver findITerm A1] getNet]] ne [register_qn u_cdc.u_core.command_write]} {
  error "[$clear_or_reset getName] is not the counter's clear-or-reset term"
}

# DROP_FLAGS write decode: each flag bit holds while the write decode is off or its data bit is 0
set flags0_reset_gate [net_driver [[[register "u_cdc.u_core.drop_flags\[0\]"] findITerm D] getNet]]
set flags0_mux [net_driver [[$flags0_reset_gate findITerm A] getNet]]
if {![string match AND2* [master_of $flags0_reset_gate]] || ![string match AO332* [master_of $flags0_mux]]} {
  error "DROP_FLAGS bit 0 is not an AO332 behind its reset AND gate"
}
set core_reset [[$flags0_reset_gate findITerm B] getNet]
set flags_write_n [[$flags0_mux findITerm B2] getNet]
if {[[$flags0_mux findITerm A2] getNet] ne [register_qn "u_cdc.u_core.table_write_data\[96\]"]} {
  error "DROP_FLAGS bit 0 does not take data bit 96 on A2"
}
set wrap_data_n [register_qn "u_cdc.u_core.table_write_data\[100\]"]

# Core register read decode and the bit 4 response term
set register_read {}
set word_zero {}
set flags_decode [net_driver $flags_write_n]
foreach net [input_nets $flags_decode] {
  if {$net eq [register_qn u_cdc.u_core.command_write]} continue
  set inner [through_inverter $net]
  set inner_driver [net_driver $inner]
  switch -glob [master_of $inner_driver] {
    AND4* {set register_read $inner}
    AND2* {set word_zero $inner}
  }
}
if {$register_read eq "" || $word_zero eq ""} {
  error "the DROP_FLAGS write decode does not split into the register access and word 0 terms"
}
if {[lsort [lmap net [input_nets [net_driver $word_zero]] {$net getName}]] ne
    [lsort [list [[register_qn "u_cdc.u_core.command_word\[0\]"] getName] [[register_qn "u_cdc.u_core.command_word\[1\]"] getName]]]} {
  error "[$word_zero getName] is not the word 0 decode"
}
set response4 [register "u_cdc.u_core.core_response\[4\]"]
set response4_mux [net_driver [[$response4 findITerm D] getNet]]
set response4_data [net_driver [[$response4_mux findITerm A1] getNet]]
set register_data4 [[$response4_data findITerm C] getNet]
set register_data4_driver [net_driver $register_data4]
if {[through_inverter [[$register_data4_driver findITerm A1] getNet]] ne [lindex $count_qn 4]} {
  error "[$register_data4 getName] does not select DROP_COUNT bit 4"
}

# Fabric register read of word 0 and the read data of ahb_hrdata[0]
set hrdata0 [[$block findBTerm "ahb_hrdata\[0\]"] getNet]
set hrdata0_buffer [net_driver $hrdata0]
set hrdata0_mux [[$hrdata0_buffer findITerm A] getNet]
set hrdata0_mux_driver [net_driver $hrdata0_mux]
set fabric_read [[$hrdata0_mux_driver findITerm A1] getNet]
set fabric_read_driver [net_driver $fabric_read]
if {[[$fabric_read_driver findITerm B] getNet] ne [register_qn u_ahb.access_channel] ||
    [through_inverter [[$fabric_read_driver findITerm A] getNet]] ne [register_qn u_ahb.access_valid]} {
  error "[$fabric_read getName] is not the fabric register read"
}
set address_high_zero {}
foreach iterm [[register_qn "u_ahb.access_address\[7\]"] getITerms] {
  set inst [$iterm getInst]
  if {[string match AND4* [master_of $inst]]} {
    set address_high_zero [output_net $inst]
  }
}
set high_bits [lsort [lmap net [input_nets [net_driver $address_high_zero]] {$net getName}]]
if {$high_bits ne [lsort [lmap bit {4 5 6 7} {[register_qn "u_ahb.access_address\[$bit\]"] getName}]]} {
  error "[$address_high_zero getName] is not the decode of address bits 7 to 4 at zero"
}
set address2_n [register_qn "u_ahb.access_address\[2\]"]
set address3_n [register_qn "u_ahb.access_address\[3\]"]

puts "revision 2 nets: saturation term [$not_saturated getName], drop [$drop getName],\
  inverted increment [$increment_n getName], clear or reset [$clear_or_reset getName],\
  core reset [$core_reset getName], DROP_FLAGS write (inverted) [$flags_write_n getName],\
  register read [$register_read getName], word 0 [$word_zero getName], bit 4 register data [$register_data4 getName],\
  fabric read [$fabric_read getName], address 7 to 4 zero [$address_high_zero getName]"

# Spare flip-flops on the core side's root clock gate
# The flag must see every drop, every executed register access and the core reset. The core side's own root gate
# opens for all three, so only a spare flip-flop behind it can hold the flag.
proc clock_gate_of {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [net_driver $net]
    if {[string match ICG* [master_of $driver]]} {
      return $driver
    }
    if {![regexp {^(BUF|INV|HB|CKINV)} [master_of $driver]]} {
      error "clock net [$net getName] leads to [master_of $driver]"
    }
    set net [only [input_nets $driver] "clock buffer input"]
  }
  error "no clock gate behind [$net getName]"
}
set root_gate [clock_gate_of [[[register u_cdc.u_core.state\[0\]] findITerm CLK] getNet]]
if {[$root_gate getName] ne "u_cdc.u_core.u_cg.u_icg"} {
  error "the core side's state register is clocked from [$root_gate getName]"
}
set flag_registers [lmap bit {0 1 2 3} {register "u_cdc.u_core.drop_flags\[$bit\]"}]
set candidates {}
foreach inst [$block getInsts] {
  if {![string match spare_*_flop [$inst getName]]} continue
  if {[clock_gate_of [[$inst findITerm CLK] getNet]] ne $root_gate} continue
  set nearest [tcl::mathfunc::min {*}[lmap flag $flag_registers {distance_um $inst $flag}]]
  lappend candidates [list $inst $nearest]
}
set candidates [lsort -real -index 1 $candidates]
set flop_file [open $report_dir/eco2_flag_flops.txt w]
puts $flop_file "spare flip-flops clocked behind [$root_gate getName], by distance to the nearest DROP_FLAGS register"
foreach candidate $candidates {
  lassign $candidate inst nearest
  puts $flop_file [format "%s\t%s\t%.2f um" [$inst getName] [[[$inst findITerm CLK] getNet] getName] $nearest]
}
close $flop_file
if {![llength $candidates]} {
  error "no spare flip-flop is clocked behind [$root_gate getName]: revision 3 cannot be made in the metal layers"
}
lassign [lindex $candidates 0] flag_flop flag_distance
if {$flag_distance > $reach_um} {
  error "the nearest spare flip-flop behind [$root_gate getName] is $flag_distance um from the flags"
}
set flag_n [[$flag_flop findITerm QN] getNet]
puts [format "COUNT_WRAP takes %s, %.2f um from the DROP_FLAGS registers, on %s" [$flag_flop getName] $flag_distance \
  [[[$flag_flop findITerm CLK] getNet] getName]]

# Choose a free spare gate for each new gate
# Each gate takes the free spare of its kind nearest to the middle of the register or port that it serves and of
# the nearest pin of each revision 2 net that it reads, so that the new wires stay short and join their nets near
# the cells.
set used {}
dict set used [$flag_flop getName] 1
proc nearest_pin {net target} {
  set best {}
  set best_distance 1e18
  foreach iterm [$net getITerms] {
    set distance [distance_um [$iterm getInst] $target]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [$iterm getInst]
    }
  }
  return $best
}
proc choose_spare {kind target reads} {
  global block used
  set points [list [centre $target]]
  foreach net $reads {
    if {[string match eco2_* [$net getName]]} continue
    lappend points [centre [nearest_pin $net $target]]
  }
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  set best {}
  set best_distance 1e18
  foreach inst [$block getInsts] {
    if {![regexp "^spare_\\d+_${kind}_\\d+\$" [$inst getName]] || [dict exists $used [$inst getName]]} continue
    lassign [centre $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $inst
    }
  }
  if {$best eq ""} {
    error "no free $kind spare"
  }
  dict set used [$best getName] 1
  return $best
}

# Take a spare gate into use
# Its inputs leave the group's tie net for the named nets, and its output drives a new net. The plan lists each
# gate with the spare, the register or port it serves and the distance.
set plan {}
set gates {}
set left_nets {}
proc take_spare {role kind target inputs} {
  global block plan gates
  set reads [lmap {pin net} $inputs {set net}]
  set spare [choose_spare $kind $target $reads]
  set output [odb::dbNet_create $block eco2_$role]
  dict set gates $role [list $spare $inputs $output]
  lappend plan [list $role $spare $target $reads]
  return $output
}

# New nets of the wrap flag
# The flag's next state is the wrap (a drop, the counter at 65,535, and neither a clear nor the core reset) or the
# flag held, unless a DROP_FLAGS write with data bit 4 clears it or the core reset is on.
set wrap [take_spare wrap nor3 $flag_flop [list A $increment_n B $not_saturated C $clear_or_reset]]
set wrap_clear [take_spare wrap_clear nor2 $flag_flop [list A $wrap_data_n B $flags_write_n]]
set flag_kept [take_spare flag_kept nor2 $flag_flop [list A $flag_n B $wrap_clear]]
set flag_held [take_spare flag_held and2 $flag_flop [list A $flag_kept B $core_reset]]
set flag_next [take_spare flag_next or2 $flag_flop [list A $wrap B $flag_held]]

# Bit 15 toggles with the carry into it, as the other bits do
set carry15 [take_spare carry15 and2 $bit15_register [list A $carry14 B $count14]]
set bit15_same [take_spare bit15_same nor2 $bit15_register [list A $carry15 B $count15]]
set bit15_toggle [take_spare bit15_toggle aoi21 $bit15_register [list A1 $carry15 A2 $count15 B $bit15_same]]

# Bit 4 of the held response word takes the flag on a core register read of word 0
set flag_select_n [take_spare flag_select_n nand2 $response4 [list A $register_read B $word_zero]]
set flag_read [take_spare flag_read nor2 $response4 [list A $flag_n B $flag_select_n]]
set response_data4 [take_spare response_data4 or2 $response4 [list A $register_data4 B $flag_read]]

# ID bit 0 is set on a fabric register read of word 0
set id_word [take_spare id_word and3 $hrdata0_buffer [list A $address_high_zero B $address3_n C $address2_n]]
set id_read [take_spare id_read and2 $hrdata0_buffer [list A $id_word B $fabric_read]]
set hrdata0_data [take_spare hrdata0_data or2 $hrdata0_buffer [list A $hrdata0_mux B $id_read]]

# Write the plan
set plan_file [open $report_dir/eco2_plan.txt w]
puts $plan_file "role\tspare\tcell\tserves\tdistance_um\treads"
foreach entry $plan {
  lassign $entry role spare target reads
  puts $plan_file [format "%s\t%s\t%s\t%s\t%.2f\t%s" $role [$spare getName] [master_of $spare] [$target getName] \
    [distance_um $spare $target] [join [lmap net $reads {$net getName}] " "]]
}
puts $plan_file [format "count_wrap\t%s\t%s\tDROP_FLAGS registers\t%.2f\t%s" [$flag_flop getName] \
  [master_of $flag_flop] $flag_distance [$flag_next getName]]
puts $plan_file "rewire\t[$increment_gate getName] $increment_pin\t[master_of $increment_gate]\tDROP_COUNT enable\t-\t[$drop getName]"
puts $plan_file "rewire\t[$carry_gate getName] $carry_pin\t[master_of $carry_gate]\tDROP_COUNT bit 1\t-\t[$count0 getName]"
puts $plan_file "rewire\t[$bit15_mux getName] A2 A3 B2\t[master_of $bit15_mux]\tDROP_COUNT bit 15\t-\t[$bit15_toggle getName]"
close $plan_file
puts "plan written to $report_dir/eco2_plan.txt"
if {$plan_only} {
  puts "plan only: the database is left as it was"
  exit
}

# Time the start database
extract_corners $layout_dir/start.spef
report_corners "before ECO"

# Nets whose pins change
# A net that loses a pin loses its wires and is routed again. A net that only gains a pin keeps its wires, and the
# router joins the new pin to them.
set rerouted {}
proc reconnect {inst pin net} {
  global rerouted
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set rerouted [$old getName] $old
    $iterm disconnect
  }
  $iterm connect $net
}

global_route -start_incremental

# Free the spare cells taken into use and their tie nets
foreach name [dict keys $used] {
  set inst [$block findInst $name]
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [string match spare_*_low [$net getName]]} {
      $net setDoNotTouch 0
    }
  }
}

# Connect the spare gates
dict for {role gate} $gates {
  lassign $gate spare inputs output
  foreach {pin net} $inputs {
    reconnect $spare $pin $net
  }
  reconnect $spare Y $output
}
reconnect $flag_flop D $flag_next

# Let the counter wrap
# With the saturation term gone, the increment is the drop itself: the NAND2 reads the drop on both inputs and
# the AND3 reads bit 0 on both of its last inputs.
reconnect $increment_gate $increment_pin $drop
reconnect $carry_gate $carry_pin $count0

# Bit 15's AO32 reads the toggle on every data pin, so its next state is keep and the toggle
foreach pin {A2 A3 B2} {
  reconnect $bit15_mux $pin $bit15_toggle
}

# Send the new data into bit 4 of the response word and bit 0 of the read data
reconnect $response4_data C $response_data4
reconnect $hrdata0_buffer A $hrdata0_data

# Keep the spare cells and tie nets out of later repairs again
foreach name [dict keys $used] {
  set inst [$block findInst $name]
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [string match spare_*_low [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
}

# Take the wires off the nets that lost pins
set rerouted_file [open $report_dir/eco2_rerouted_nets.txt w]
dict for {name net} $rerouted {
  if {[llength [$net getITerms]] == 0} continue
  puts $rerouted_file $name
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
close $rerouted_file
puts "ECO: [dict size $gates] spare gates and 1 spare flip-flop taken into use, [dict size $rerouted] nets lost pins"

# Route the change
set changed_nets [dict keys $rerouted]
dict for {role gate} $gates {
  lappend changed_nets [[lindex $gate 2] getName]
  foreach {pin net} [lindex $gate 1] {
    lappend changed_nets [$net getName]
  }
}
lappend changed_nets [$flag_next getName] [$drop getName] [$count0 getName] [$bit15_toggle getName]
set changed_nets [lsort -unique $changed_nets]

# Hold the layers from M5 up
# The changed nets are kept to M2 to M4, so their new wires stay below M5 and the other nets keep theirs. A net
# that already has wire above M4 and only gains a pin is left out, because a layer range would route it anew,
# and the router joins the new pin to its wire near the pin.
proc wire_layers {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layers {}
  while {[$decoder next] != $::odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL"} {
      dict set layers [$layer getName] 1
    }
  }
  return [dict keys $layers]
}
set held_nets {}
foreach name $changed_nets {
  set upper [lmap layer [wire_layers [$block findNet $name]] {
    expr {[regexp {^M([5-9])$} $layer] ? $layer : [continue]}
  }]
  if {[llength $upper]} {
    puts "$name keeps its wire on [join [lsort $upper] {, }] and gains a pin"
  } else {
    lappend held_nets $name
  }
}
source $::env(NET_LAYERS_HOOK)
net_layers $held_nets M2-M4
global_route -end_incremental
detailed_route -output_drc $report_dir/eco2_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
set markers [router_markers $report_dir/eco2_check.rpt]
set antennas [check_antennas]
puts "after routing: $markers router markers, $antennas antenna violations"
check_placement
save_stage 12_eco

# List the spare cells in use, pin by pin, with net names as the DEF writes them without escapes
set list_file [open $layout_dir/used_spares.txt w]
puts $list_file "instance\tpin\tnet"
foreach name [lsort [dict keys $used]] {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "$name pin [[$iterm getMTerm] getName] is left open"
    }
    puts $list_file "$name\t[[$iterm getMTerm] getName]\t[string map {\\ ""} [$net getName]]"
  }
}
close $list_file

# Name the flag's flip-flop after its RTL register, for the proofs, which pair registers by name
set names_file [open $layout_dir/register_names.txt w]
puts $names_file "[$flag_flop getName]\tu_cdc.u_core.count_wrap"
close $names_file

# Time the changed layout through the new logic
extract_corners $layout_dir/12_eco.spef
report_corners "after ECO"
report_checks -path_delay max -through [get_pins -of_objects [get_cells [dict keys $used]] -filter "direction == output"] \
  -group_path_count 5 -digits 1 > $report_dir/eco2_setup.rpt
report_checks -path_delay min -through [get_pins -of_objects [get_cells [dict keys $used]] -filter "direction == output"] \
  -group_path_count 5 -digits 1 -scenes fast > $report_dir/eco2_hold_fast.rpt

# Scan flip-flop swap

source [file join [file dirname [info script]] settings.tcl]

# Open without constraints, since the swapped registers are new instances
open_stage 4_power 0

# Find the scan enable net
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net"
}

# Swap every DFFHQNxN for the SDFHxN of the same threshold voltage
# The new cell keeps the instance name and the clock, data and output nets. SI is tied to the cell's own output
# until the chains are stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} $master_name -> drive suffix]} continue
  set scan_master [$db findMaster SDFHx${drive}_$suffix]
  if {$scan_master eq "NULL"} {
    error "no scan twin for $master_name"
  }
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach pin {CLK D QN} {
    if {[dict exists $nets $pin]} {
      [$scan_inst findITerm $pin] connect [dict get $nets $pin]
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect [dict get $nets QN]
  incr swapped
}
puts "swapped $swapped flip-flops to scan flip-flops"

# Check that no plain flip-flop is left
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match DFF* $master_name]} {
    error "[$inst getName] ($master_name) has no scan twin"
  }
}

# Give inferred clock gates the scan enable
# Synthesis ties the test enable of the gates it infers low. The gates in front of the SRAMs keep theirs low,
# because the macro inputs are held still in shift and their clocks must stay off.
set opened 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test_enable [$inst findITerm SE]
  set tie_net [$test_enable getNet]
  set tied 0
  foreach driver [$tie_net getITerms] {
    if {[$driver isOutputSignal] && [string match TIELO* [[[$driver getInst] getMaster] getName]]} {
      set tied 1
    }
  }
  if {!$tied} continue
  set clocks_macro 0
  foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[[[$load getInst] getMaster] isBlock]} {
      set clocks_macro 1
    }
  }
  if {$clocks_macro} continue
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr opened
}
puts "connected $opened inferred clock gates to scan_en"

# Remove tie cells left without loads
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set net [[lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    puts "removed unused [$inst getName]"
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}

global_connect

save_stage 5_scan_swap

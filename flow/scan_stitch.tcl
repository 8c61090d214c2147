# Scan chain stitching

source [file join [file dirname [info script]] settings.tcl]
open_stage 6_global_place
stage_step before_scan_stitch

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Trace a net back through buffers and inverters to the instance or port that drives it
proc net_source {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return [list inst $inst]
    }
    set input {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input $iterm
      }
    }
    set net [$input getNet]
  }
  return {}
}

# Find the clock port behind a clock pin, through buffers and clock gates
proc clock_domain {net} {
  global domain_of_net
  set key [$net getName]
  if {[info exists domain_of_net($key)]} {
    return $domain_of_net($key)
  }
  set domain ""
  set source [net_source $net]
  if {[lindex $source 0] eq "port"} {
    set domain [lindex $source 1]
  } elseif {[lindex $source 0] eq "inst"} {
    set inst [lindex $source 1]
    set clock_pin [$inst findITerm CLK]
    if {[string match ICG* [[$inst getMaster] getName]] && $clock_pin ne "NULL"} {
      set domain [clock_domain [$clock_pin getNet]]
    }
  }
  set domain_of_net($key) $domain
  return $domain
}

# Sort the scan flip-flops by domain
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set domain [clock_domain [[$inst findITerm CLK] getNet]]
  if {$domain ni {clk hclk}} {
    error "[$inst getName] is clocked from '$domain', not from clk or hclk"
  }
  dict lappend flops $domain $inst
}
foreach domain {clk hclk} {
  puts "$domain: [llength [dict get $flops $domain]] scan flip-flops"
}

# Find synchronizer stages
# A first stage takes its data from the other domain or from a reset port, and later stages follow it one to
# one. None of them may end a chain, because scan_out would then read a synchronizer stage.
set domain_of_inst {}
dict for {domain members} $flops {
  foreach inst $members {
    dict set domain_of_inst [$inst getName] $domain
  }
}
set stages {}
dict for {domain members} $flops {
  foreach inst $members {
    set source [net_source [[$inst findITerm D] getNet]]
    if {[lindex $source 0] eq "port" && [lindex $source 1] in {rst_n hresetn}} {
      dict set stages [$inst getName] 1
    } elseif {[lindex $source 0] eq "inst"} {
      set other [[lindex $source 1] getName]
      if {[dict exists $domain_of_inst $other] && [dict get $domain_of_inst $other] ne $domain} {
        dict set stages [$inst getName] 1
      }
    }
  }
}
set first_stages [dict size $stages]

# Follow each first stage through the stages behind it
for {set round 0} {$round < 4} {incr round} {
  dict for {domain members} $flops {
    foreach inst $members {
      set source [net_source [[$inst findITerm D] getNet]]
      if {[lindex $source 0] eq "inst" && [dict exists $stages [[lindex $source 1] getName]]} {
        dict set stages [$inst getName] 1
      }
    }
  }
}
puts "synchronizer stages: $first_stages first, [dict size $stages] in all"

# Order flip-flops by location
# Each chain covers a vertical stripe, down its west half and up its east half, so that both ends lie near the
# scan ports on the north edge. Each half runs back and forth across bands 4 um tall.
set band 4.0
proc location {inst} {
  global dbu
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Order flip-flops back and forth across horizontal bands
proc serpentine {members band downward} {
  set rows {}
  foreach inst $members {
    lassign [location $inst] x y
    dict lappend rows [expr {int($y / $band)}] [list $x $inst]
  }
  set order {}
  set flip 0
  set keys [lsort -integer [dict keys $rows]]
  if {$downward} {
    set keys [lreverse $keys]
  }
  foreach row $keys {
    set cells [lsort -real -index 0 [dict get $rows $row]]
    if {$flip} {
      set cells [lreverse $cells]
    }
    foreach cell $cells {
      lappend order [lindex $cell 1]
    }
    set flip [expr {!$flip}]
  }
  return $order
}

# Split flip-flops into one vertical stripe a chain, down one half and up the other
proc stripe_chains {members count band} {
  set by_x [lsort -real -index 0 [lmap inst $members {list [lindex [location $inst] 0] $inst}]]
  set total [llength $by_x]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set stripe [lmap item [lrange $by_x $first $last] {lindex $item 1}]
    set half [expr {[llength $stripe] / 2}]
    set down [serpentine [lrange $stripe 0 [expr {$half - 1}]] $band 1]
    set up [serpentine [lrange $stripe $half end] $band 0]
    lappend chains [concat $down $up]
  }
  return $chains
}

# Chains of each domain
set chains [concat \
  [stripe_chains [dict get $flops clk] $scan_chains_core $band] \
  [stripe_chains [dict get $flops hclk] $scan_chains_fabric $band]]

# Keep synchronizer stages off the chain ends
set ordered {}
foreach chain $chains {
  set tail [expr {[llength $chain] - 1}]
  while {$tail >= 0 && [dict exists $stages [[lindex $chain $tail] getName]]} {
    incr tail -1
  }
  if {$tail < 0} {
    error "a chain holds only synchronizer stages"
  }
  set last [lindex $chain $tail]
  set chain [lreplace $chain $tail $tail]
  lappend chain $last
  lappend ordered $chain
}
set chains $ordered

# Remove a net that nothing reads any more, with the tie cells and buffers that drove it
proc remove_unread {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} return
  set driver {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} return
    set driver [$iterm getInst]
  }
  set inputs {}
  if {$driver ne ""} {
    if {![regexp {^(TIE|BUF|INV)} [[$driver getMaster] getName]]} return
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_unread $input
  }
}

# Connect each chain from scan_in to scan_out
# SDFH has only QN, so each flip-flop shifts in the complement of the one before it.
set scan_file [open $layout_dir/scan_chains.txt w]
puts $scan_file "chain\tposition\tdomain\tflip_flop"
set index 0
foreach chain $chains {
  set domain [expr {$index < $scan_chains_core ? "clk" : "hclk"}]
  set input_net [[$block findBTerm "scan_in\[$index\]"] getNet]
  if {$input_net eq "NULL"} {
    set input_net [odb::dbNet_create $block "scan_in\[$index\]"]
    [$block findBTerm "scan_in\[$index\]"] connect $input_net
  }
  set previous $input_net
  set position 0
  foreach inst $chain {
    puts $scan_file "$index\t$position\t$domain\t[$inst getName]"
    incr position
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
    }
    set previous [$output getNet]
  }

  # Drive scan_out from the last flip-flop in place of the RTL's constant
  set output_bterm [$block findBTerm "scan_out\[$index\]"]
  set constant_net [$output_bterm getNet]
  $output_bterm disconnect
  remove_unread $constant_net
  $output_bterm connect $previous
  puts "chain $index ($domain): [llength $chain] flip-flops"
  incr index
}
close $scan_file

save_stage 7_scan_stitch

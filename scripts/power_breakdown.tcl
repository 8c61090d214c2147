# Power breakdown of one activity window at the slow corner

# Read the kit at the slow corner, as the power check does
set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x128.lef
foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF_%s_SS_nldm_220122.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz AO_%s_SS_nldm_211120.lib.gz
                 OA_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt]
  }
}
read_liberty $platform_dir/lib/NLDM/fakeram_256x128.lib

# Read the layout, constraints, parasitics and activity
read_def $::env(BREAKDOWN_DEF)
read_sdc $::env(BREAKDOWN_SDC)
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $::env(BREAKDOWN_SPEF)
read_saif -scope $::env(BREAKDOWN_SCOPE) $::env(BREAKDOWN_SAIF)
set_thread_count 2

# Report the analysis groups
report_power -digits 6

# Write every instance's power
set out_dir $::env(BREAKDOWN_OUT)
set cells [get_cells *]
puts "instances: [llength $cells] in the timing network"
report_power -instances $cells -format json -digits 6 > $out_dir/instances.json

# Write every instance's master and area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set handle [open $out_dir/masters.tsv w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  puts $handle [join [list [$inst getName] [$master getName] [$master getType] [format %.6f $area]] "\t"]
}
close $handle
puts "masters: written"

# Trace the clock networks from their ports
# The trace runs once, in the window that asks for it, because wire and pin capacitance do not depend on activity.
if {![info exists ::env(BREAKDOWN_CLOCK_PORTS)]} {
  exit 0
}
set scene [sta::cmd_scene]
set handle [open $out_dir/clock_nets.tsv w]
foreach port $::env(BREAKDOWN_CLOCK_PORTS) {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    puts "no clock port $port"
    exit 1
  }
  set box [$bterm getBBox]
  puts $handle [join [list port $port [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]] "\t"]
  set queue [list [list [$bterm getNet] free]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net state
    set name [$net getName]
    if {[info exists visited($name)]} {
      continue
    }
    set visited($name) 1
    set sta_net [sta::find_net $name]
    if {$sta_net eq "NULL"} {
      puts "no timing net for $name"
      exit 1
    }
    set wire [$sta_net wire_capacitance $scene max]
    set pins [$sta_net pin_capacitance $scene max]
    puts $handle [join [list net $port $state $name $wire $pins [llength [$net getITerms]]] "\t"]

    # Follow buffers and inverters, stop at gates, registers and macros
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      set liberty [sta::find_liberty_cell $master_name]
      set output ""
      foreach candidate [$inst getITerms] {
        if {[$candidate isOutputSignal] && [$candidate getNet] ne "NULL"} {
          set output [$candidate getNet]
        }
      }
      set pin_box [$iterm getBBox]
      set x [expr {double([$pin_box xCenter]) / $dbu}]
      set y [expr {double([$pin_box yCenter]) / $dbu}]
      if {[[$inst getMaster] isBlock]} {
        set kind macro
      } elseif {[string match ICG* $master_name]} {
        set kind gate
      } elseif {$liberty ne "NULL" && ([$liberty is_buffer] || [$liberty is_inverter])} {
        set kind buffer
      } elseif {[regexp {^(DFF|SDF)} $master_name]} {
        set kind register
      } else {
        set kind other
      }
      set input_cap 0
      if {$liberty ne "NULL"} {
        set port_model [$liberty find_liberty_port [[$iterm getMTerm] getName]]
        if {$port_model ne "NULL"} {
          set input_cap [$port_model capacitance $scene max]
        }
      }
      set load_wire 0
      set load_pins 0
      if {$output ne "" && ($kind eq "buffer" || $kind eq "gate")} {
        set sta_output [sta::find_net [$output getName]]
        set load_wire [$sta_output wire_capacitance $scene max]
        set load_pins [$sta_output pin_capacitance $scene max]
        set next_state [expr {$kind eq "gate" ? "gated" : $state}]
        lappend queue [list $output $next_state]
      }
      puts $handle [join [list sink $port $state $kind [$inst getName] $master_name [[$iterm getMTerm] getName] $x $y \
                          $input_cap $load_wire $load_pins] "\t"]
    }
  }
}
close $handle
puts "clock nets: written"

# Timing model at one corner

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] corner_session.tcl]
set_thread_count 4
set corner $::env(VIEW_CORNER)
set views_dir $::env(VIEWS_DIR)
set work_dir $::env(VIEWS_WORK)

# Read the kit at this corner alone, the final layout and the hand-off parasitics
# With a second corner loaded, the model takes the slow clock-to-output at every corner.
open_layout_corner $corner $views_dir/${design}_$corner.spef

# Time the functional mode
# The SDC is a copy without the input driving cells, so neither the model nor the figures below count a driver's
# delay, which belongs to the chip.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

# Measure the leakage, which the model does not carry
set power_report $work_dir/power_$corner.rpt
report_power -digits 6 > $power_report
set stream [open $power_report]
set text [read $stream]
close $stream
set leakage {}
foreach group {Sequential Combinational Clock Macro Total} {
  if {![regexp -line "^$group\\s+\\S+\\s+\\S+\\s+(\\S+)\\s+\\S+" $text -> watts] || ![string is double -strict $watts]} {
    error "no leakage for $group in $power_report"
  }
  dict set leakage $group [expr {$watts * 1e3}]
}
set stream [open $work_dir/leakage_$corner.txt w]
puts $stream "corner\t$corner"
puts $stream [format "standard_cells_mw\t%.4f" [expr {[dict get $leakage Sequential] + [dict get $leakage Combinational] \
  + [dict get $leakage Clock]}]]
puts $stream [format "macros_mw\t%.4f" [dict get $leakage Macro]]
puts $stream [format "total_mw\t%.4f" [dict get $leakage Total]]
close $stream
puts [format "leakage at %s: %.4f mW" $corner [dict get $leakage Total]]

# Write the model
set library $views_dir/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $library

# Give the cell the die's area
# The model sums the areas of the instances, which leaves out the fill and the space that the chip cannot use.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_area [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]
set stream [open $library]
set text [read $stream]
close $stream
if {![regsub {(\n\s*cell\s*\("?[\w]+"?\)\s*\{\s*\n\s*area\s*:\s*)[0-9.eE+-]+;} $text "\\1[format %.4f $die_area];" text]} {
  error "no cell area in $library"
}
set stream [open $library w]
puts -nonewline $stream $text
close $stream
puts "wrote $library"

# Time the arcs without uncertainty, as the model does
set_clock_uncertainty 0 [all_clocks]

# Write the clock periods and the die area
set figures [open $::env(VIEW_ARCS) w]
foreach clock {clk hclk} {
  puts $figures [format "clock\t%s\t%.2f" $clock [get_property [get_clocks $clock] period]]
}
puts $figures [format "area\t%.4f" $die_area]

# Report each input's load on the chip, pins and wire, as the model's pin capacitance should give it
foreach port [lsort [lmap input [all_inputs] {get_full_name $input}]] {
  with_output_to_variable text {report_net -digits 4 [get_nets $port]}
  if {![regexp {Total capacitance:\s*(?:[0-9.]+-)?([0-9.]+)} $text -> capacitance]} {
    error "no capacitance of $port in the net report"
  }
  puts $figures [format "capacitance\t%s\t%.4f" $port $capacitance]
}

# Time one port of each interface as the model does, the worst of its group at each edge
# Every port gets a zero delay on its clock. The check of the model repeats this with each output's load.
set interfaces {
  detector     clk  input  {s_axis_tvalid s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast}
  ready        clk  output {s_axis_tready}
  demapper     clk  output {m_axis_tvalid m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast}
  ahb_request  hclk input  {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}
  ahb_response hclk output {ahb_hreadyout ahb_hresp ahb_hrdata[*]}
}
foreach {interface clock direction patterns} $interfaces {
  set ports [get_ports $patterns]
  set period [get_property [get_clocks $clock] period]
  if {$direction eq "input"} {
    unset_input_delay -clock $clock $ports
    set_input_delay 0 -clock $clock $ports
    set kinds {max setup min hold}
  } else {
    unset_output_delay -clock $clock $ports
    set_output_delay 0 -clock $clock $ports
    set kinds {max clock_to_output_max min clock_to_output_min}
  }
  foreach {delay kind} $kinds {
    if {$direction eq "input"} {
      set path [lindex [find_timing_paths -from $ports -path_delay $delay -sort_by_slack] 0]
      set port [get_property $path startpoint]
    } else {
      set path [lindex [find_timing_paths -to $ports -path_delay $delay -sort_by_slack] 0]
      set port [get_property $path endpoint]
    }
    if {$path eq ""} {
      error "no $delay path through the $interface ports"
    }
    set name [get_full_name $port]
    set port [get_ports $name]
    set value [arc_value $kind $period [get_property $path slack]]
    set load [expr {([sta::port_ext_pin_cap $port $delay] + [sta::port_ext_wire_cap $port $delay]) * 1e15}]
    report_checks -path_delay $delay -from [get_property $path startpoint] -to [get_property $path endpoint] -digits 1 \
      -format full_clock_expanded
    puts $figures [format "arc\t%s\t%s\t%s\t%s\t%.2f\t%.2f" $interface $kind $clock $name $value $load]
    puts [format "layout %s %s %s: %.1f ps at %.2f fF" $interface $kind $name $value $load]
  }
}
close $figures

# Timing model at one corner

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
set_thread_count 4
set corner $::env(VIEW_CORNER)
set final_dir $::env(FINAL_DIR)
set views_dir $::env(VIEWS_DIR)

# Read the kit at this corner alone and the final layout
# With a second corner loaded, the model takes the slow clock-to-output at every corner.
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lib [corner_liberty $corner] {
  read_liberty $lib
}
read_db $final_dir/$design.odb

# Time the functional mode on the hand-off parasitics
# The SDC is a copy without the input driving cells, so neither the model nor the figures below count a driver's
# delay, which belongs to the chip.
read_spef $views_dir/${design}_$corner.spef
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

# Write the model
write_timing_model -library_name ${design}_$corner -cell_name $design $views_dir/${design}_$corner.lib
puts "wrote $views_dir/${design}_$corner.lib"

# Time one input-to-register and one clock-to-output path of the layout as the model does
# Both ports get a zero delay on clk and no uncertainty, so each figure is the period less the slack. The check
# of the model repeats this with the output's load.
set_clock_uncertainty 0 [all_clocks]
set period [get_property [get_clocks clk] period]
set report [open $::env(VIEW_ARCS) w]
puts $report [format "period\tclk\t%.1f" $period]
foreach {kind ports} {setup {s_axis_tvalid s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast}
                      clock_to_output {m_axis_tvalid m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast}} {
  set ports [get_ports $ports]
  if {$kind eq "setup"} {
    unset_input_delay -clock clk $ports
    set_input_delay 0 -clock clk $ports
    set path [lindex [find_timing_paths -from $ports -path_delay max -sort_by_slack] 0]
    set port [get_property $path startpoint]
  } else {
    unset_output_delay -clock clk $ports
    set_output_delay 0 -clock clk $ports
    set path [lindex [find_timing_paths -to $ports -path_delay max -sort_by_slack] 0]
    set port [get_property $path endpoint]
  }
  set name [get_full_name $port]
  set port [get_ports $name]
  set load [expr {([sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]) * 1e15}]
  set value [expr {$period - [get_property $path slack]}]
  report_checks -path_delay max -from [get_property $path startpoint] -to [get_property $path endpoint] -digits 1 \
    -format full_clock_expanded
  puts $report [format "%s\t%s\t%.1f\t%.2f" $kind $name $value $load]
  puts [format "layout %s %s: %.1f ps at %.2f fF" $kind $name $value $load]
}
close $report

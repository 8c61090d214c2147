# Timing model against the layout

source [file join [file dirname [info script]] corner_session.tcl]
set design sawatch_pnc
set corner $::env(VIEW_CORNER)
set views_dir $::env(VIEWS_DIR)
set work_dir $::env(VIEWS_WORK)

# Collect the ports of the netlist view
set ports {}
set declarations {}
set netlist [open $views_dir/$design.v]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([\w\\\[\]]+)\s*;} $line -> direction range name]} {
    lappend ports $name
    lappend declarations "  $direction $range$name;"
  } elseif {[llength $ports]} {
    break
  }
}
close $netlist
if {![llength $ports]} {
  error "no ports found in $views_dir/$design.v"
}

# Wrap the model in a top with the same ports
set top ${design}_model_top
set wrapper $work_dir/${top}_$corner.v
set stream [open $wrapper w]
puts $stream "module $top ([join $ports {, }]);"
puts $stream [join $declarations \n]
puts $stream "  $design model ([join [lmap port $ports {format .%s(%s) $port $port}] {, }]);"
puts $stream "endmodule"
close $stream

# Read the model and compare its pins with the ports
read_liberty $views_dir/${design}_$corner.lib
read_verilog $wrapper
link_design $top
set pins [llength [get_pins model/*]]
puts "model $design at $corner: $pins pins, [llength [get_ports *]] ports in the netlist"
if {$pins != [llength [get_ports *]]} {
  error "the model's pins differ from the netlist's ports"
}

# Read the layout's figures
set figures {}
set stream [open $work_dir/arcs_$corner.txt]
while {[gets $stream line] >= 0} {
  lappend figures [split $line \t]
}
close $stream

# Create the clocks of the layout's figures
set results [open $work_dir/model_arcs_$corner.txt w]
foreach figure $figures {
  if {[lindex $figure 0] eq "clock"} {
    lassign $figure - clock period
    create_clock -name $clock -period $period [get_ports $clock]
    puts $results [join $figure \t]
  }
}

# Report the area and each input's capacitance
set cell [lindex [get_lib_cells */$design] 0]
puts $results [format "area\t%.4f" [get_property $cell area]]
puts "model area [get_property $cell area] um2"
foreach pin [get_pins model/*] {
  if {[get_property $pin direction] ne "input"} continue
  set name [get_property $pin lib_pin_name]
  puts $results [format "capacitance\t%s\t%.4f" $name [get_property [get_lib_pins */$design/$name] capacitance]]
}

# Time the model as the chip does after its tree, with the derates of the constraints view
# The model's delay arcs leave the derates out and its checks include them, so the top's derates must be the
# block's own for the figures to agree.
set_propagated_clock [all_clocks]
set constraints [open $views_dir/${design}_func.sdc]
foreach line [split [read $constraints] \n] {
  if {[string match set_timing_derate* $line] && ![string match *get_lib_cells* $line]} {
    puts "applied: $line"
    eval $line
  }
}
close $constraints

# Time the same ports through the model
foreach figure $figures {
  lassign $figure record interface kind clock port layout load
  if {$record ne "arc"} continue
  set period [get_property [get_clocks $clock] period]
  set object [get_ports $port]
  if {$kind in {setup hold}} {
    set_input_delay 0 -clock $clock $object
    set delay [expr {$kind eq "setup" ? "max" : "min"}]
    set path [lindex [find_timing_paths -from $object -path_delay $delay] 0]
  } else {
    set_load $load $object
    set_output_delay 0 -clock $clock $object
    set delay [expr {$kind eq "clock_to_output_max" ? "max" : "min"}]
    set path [lindex [find_timing_paths -to $object -path_delay $delay] 0]
  }
  if {$path eq ""} {
    puts "no $delay path through the model at $port"
    continue
  }
  set value [arc_value $kind $period [get_property $path slack]]
  puts $results [format "arc\t%s\t%s\t%s\t%s\t%.2f\t%.2f" $interface $kind $clock $port $value $load]
  puts [format "model %s %s %s: %.1f ps at %.2f fF" $interface $kind $port $value $load]
}
close $results

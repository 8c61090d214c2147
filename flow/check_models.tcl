# Timing model against the layout

set design sawatch_pnc
set corner $::env(VIEW_CORNER)
set views_dir $::env(VIEWS_DIR)
set work_dir $::env(VIEWS_WORK)
set tolerance 5.0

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
set wrapper $work_dir/$top.v
set stream [open $wrapper w]
puts $stream "module $top ([join $ports {, }]);"
puts $stream [join $declarations \n]
puts $stream "  $design model ([join [lmap port $ports {format .%s(%s) $port $port}] {, }]);"
puts $stream "endmodule"
close $stream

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
set period [lindex [lsearch -index 0 -inline $figures period] 2]
create_clock -name clk -period $period [get_ports clk]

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
set failed 0
foreach figure $figures {
  lassign $figure kind port layout load
  if {$kind eq "setup"} {
    set_input_delay 0 -clock clk [get_ports $port]
    set path [lindex [find_timing_paths -from [get_ports $port] -path_delay max] 0]
  } elseif {$kind eq "clock_to_output"} {
    set_load $load [get_ports $port]
    set_output_delay 0 -clock clk [get_ports $port]
    set path [lindex [find_timing_paths -to [get_ports $port] -path_delay max] 0]
  } else {
    continue
  }
  if {$path eq ""} {
    puts "FAIL  $corner $kind $port: no path through the model"
    incr failed
    continue
  }
  set model [expr {$period - [get_property $path slack]}]
  set difference [expr {$model - $layout}]
  set verdict [expr {abs($difference) <= $tolerance ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failed
  }
  puts [format "%s  %s %s %s: model %.1f ps, layout %.1f ps, difference %+.1f ps" $verdict $corner $kind $port \
    $model $layout $difference]
}
if {$failed} {
  error "$failed arcs of the $corner model differ from the layout by more than $tolerance ps"
}

# Hand-off views timing of one mode and corner

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] corner_session.tcl]
set design sawatch_pnc
set platform_dir $::env(PLATFORM_DIR)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set views_dir $::env(VIEWS_DIR)

# Read the kit at this corner, the netlist view and its parasitics
# The kit's Liberty puts timing groups on a few output pins, which the timer warns of at every read.
suppress_msg 1212
foreach lib [ungated_corner_liberty $corner $::env(VIEWS_WORK)/liberty_$corner] {
  read_liberty $lib
}
read_verilog $views_dir/$design.v
link_design $design
read_spef $views_dir/${design}_$corner.spef

# Count the loaded nets that the parasitics miss
# Drivers without a load, such as an adder's unused carry, have no wire and no annotation.
set figures [open $::env(CHECK_FIGURES) w]
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $text -> listed]} {
  error "no count of unannotated drivers in the annotation report"
}
set unannotated 0
set unresolved 0
foreach line [lrange [split $text \n] 1 end] {
  set name [string trim $line]
  if {[string match Found* $name]} break
  if {$name eq ""} continue
  set pin [get_pins -quiet $name]
  set net [expr {$pin ne "" ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
  if {$net eq ""} {
    puts "no net found for the unannotated driver $name"
    incr unresolved
    continue
  }
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
    [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {[llength $loads]} {
    puts "unannotated driver with loads: $name"
    incr unannotated
  }
}
puts $figures "unannotated\t$unannotated"
puts $figures "unresolved\t$unresolved"
puts "views $mode $corner: $listed drivers without parasitics, $unannotated of them loaded, $unresolved not found"

# Time the mode's constraints view alone
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_sdc $views_dir/${design}_$mode.sdc

# Write the worst slacks
write_worst_slacks $figures views $mode $corner
close $figures

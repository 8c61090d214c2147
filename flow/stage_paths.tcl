# Worst setup paths of a saved stage

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] corner_session.tcl]

# Open the stage with wires as the stage knows them
# Placed stages are timed on placement estimates with ideal clocks, routed stages on their extracted wires, and
# the final layout on sign-off's parasitics at the slow corner alone.
set stage $::env(PATH_STAGE)
set count $::env(PATH_COUNT)
set report_file $::env(PATH_REPORT_FILE)
if {$stage eq "final"} {
  open_layout_corner SS $::env(PATH_SPEF)
  set ::clock_tree_built 1
  read_sdc constraints/func$mode_sdc_suffix.sdc
  set scene {}
} elseif {[regexp {^[5-8]_} $stage]} {
  open_stage $stage
  estimate_parasitics -placement
  set scene {}
} else {
  open_corners $stage
  if {[regexp {^(9|10)_} $stage]} {
    estimate_parasitics [expr {[string match 9_* $stage] ? "-placement" : "-global_routing"}]
  } else {
    extract_corners [file rootname $report_file].spef
  }
  set scene {-scenes slow}
}

# Report the worst path to each of the worst endpoints of clk
report_checks -path_delay max -group_path_count $count -endpoint_path_count 1 {*}$scene \
  -fields {input_pin slew capacitance fanout} -digits 3 -path_group clk > $report_file
puts "wrote the worst $count clk setup paths of $stage to $report_file"

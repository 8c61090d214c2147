# Worst paths through the spare cells in use

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow corners.tcl]
source [file join [file dirname [info script]] .. flow corner_session.tcl]
set corner $::env(PATH_CORNER)
set kind [expr {$corner eq "SS" ? "max" : "min"}]

# Read one corner alone, the ECO layout and sign-off's parasitics
open_layout_corner $corner $::env(PATH_SPEF)
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# Take the spare cells in use from the ECO's list
set used {}
set list_file [open $::env(PATH_USED)]
gets $list_file
while {[gets $list_file line] >= 0} {
  dict set used [lindex [split $line \t] 0] 1
}
close $list_file
set outputs [get_pins -of_objects [get_cells [dict keys $used]] -filter "direction == output"]
if {[llength $outputs] != [dict size $used]} {
  error "expected one output on each of [dict size $used] spare cells, found [llength $outputs]"
}

# Report the worst paths through them
report_checks -path_delay $kind -through $outputs -group_path_count 5 -endpoint_path_count 1 -digits 1 \
  -fields {fanout capacitance slew} > $::env(PATH_REPORT)
foreach path [find_timing_paths -path_delay $kind -through $outputs -group_path_count 5 -endpoint_path_count 1 \
                -sort_by_slack] {
  puts [format "%s\t%s\t%.1f\t%s\t%s" $corner [expr {$kind eq "max" ? "setup" : "hold"}] [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

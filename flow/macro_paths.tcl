# Worst paths through the SRAMs

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] corner_session.tcl]
set corner $::env(PATH_CORNER)
set report_file $::env(PATH_REPORT)
set kind [expr {$corner eq "SS" ? "max" : "min"}]

# Read one corner alone, the final layout and its parasitics
open_layout_corner $corner $::env(PATH_SPEF)
set ::clock_tree_built 1
read_sdc constraints/func$mode_sdc_suffix.sdc

# Report the worst path into and out of each macro
set summary {}
set macros [lsort [lmap inst [[ord::get_db_block] getInsts] {
  expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}
}]]
if {[llength $macros] != 7} {
  error "expected seven macros, found [llength $macros]"
}
close [open $report_file w]
foreach macro $macros {
  foreach direction {into out_of} {
    set cell [get_cells $macro]
    if {$direction eq "into"} {
      set paths [find_timing_paths -to [get_pins -of_objects $cell -filter "direction == input"] \
        -path_delay $kind -group_path_count 1 -sort_by_slack]
    } else {
      set paths [find_timing_paths -from $cell -path_delay $kind -group_path_count 1 -sort_by_slack]
    }
    if {![llength $paths]} {
      error "no $kind path $direction $macro"
    }
    set path [lindex $paths 0]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    lappend summary [format "%s\t%s\t%s\t%s\t%s\t%.1f" $corner $macro $direction $start $end $slack]
    set stream [open $report_file a]
    puts $stream "# $corner $kind, worst path $direction $macro: [format %.1f $slack] ps"
    close $stream
    report_checks -from [get_property $path startpoint] -to [get_property $path endpoint] \
      -path_delay $kind -format full_clock_expanded -fields {fanout cap slew input_pin} -digits 4 >> $report_file
  }
}

# Print the summary table
set stream [open $report_file a]
puts $stream "# corner\tmacro\tdirection\tstartpoint\tendpoint\tslack_ps"
foreach line $summary {
  puts $stream $line
  puts $line
}
close $stream
puts "wrote $report_file"

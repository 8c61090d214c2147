# Worst enable paths of the clock gates

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] corner_session.tcl]
set report_file $::env(PATH_REPORT)

# Read the slow corner alone, the final layout and its parasitics
open_layout_corner SS $::env(PATH_SPEF)
set ::clock_tree_built 1
read_sdc constraints/func$mode_sdc_suffix.sdc

# Find the worst setup path into the enable of each clock gate, by unit
set units {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  set unit [lindex [split $name "./"] 0]
  set paths [find_timing_paths -to [get_pins $name/ENA] -path_delay max -group_path_count 1]
  if {![llength $paths]} {
    error "no setup path into $name/ENA"
  }
  set slack [get_property [lindex $paths 0] slack]
  if {![dict exists $units $unit] || $slack < [lindex [dict get $units $unit] 1]} {
    dict set units $unit [list $name $slack [expr {[dict exists $units $unit] ? [lindex [dict get $units $unit] 2] + 1 : 1}]]
  } else {
    dict set units $unit [lreplace [dict get $units $unit] 2 2 [expr {[lindex [dict get $units $unit] 2] + 1}]]
  }
}

# Write the table
set stream [open $report_file w]
puts $stream "# unit\tgates\tworst_gate\tworst_enable_setup_slack_ps"
dict for {unit record} $units {
  lassign $record name slack count
  set line [format "%s\t%d\t%s\t%.1f" $unit $count $name $slack]
  puts $stream $line
  puts $line
}
close $stream
puts "wrote $report_file"

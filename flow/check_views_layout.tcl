# Layout timing of one mode and corner

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
set_thread_count 4
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set views_dir $::env(VIEWS_DIR)

# Read the kit at this corner alone, the final layout and its parasitics
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lib [corner_liberty $corner] {
  read_liberty $lib
}
read_db $::env(FINAL_DIR)/$design.odb
read_spef $views_dir/${design}_$corner.spef

# Time the committed constraints of the mode after the tree
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

# Write the worst slacks
set figures [open $::env(CHECK_FIGURES) w]
foreach delay {max min} kind {setup hold} {
  set path [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    error "no $kind path in $mode at $corner"
  }
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts $figures [format "%s\t%.2f\t%s\t%s" $kind [get_property $path slack] $start $end]
  puts [format "layout %s %s %s: %.2f ps, %s to %s" $mode $corner $kind [get_property $path slack] $start $end]
}
close $figures

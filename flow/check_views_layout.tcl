# Layout timing of one mode and corner

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] corner_session.tcl]
set_thread_count 4
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set views_dir $::env(VIEWS_DIR)

# Read the kit at this corner alone, the final layout and its parasitics
open_layout_corner $corner $views_dir/${design}_$corner.spef

# Time the committed constraints of the mode after the tree
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
set ::clock_tree_built 1
read_sdc constraints/$mode$mode_sdc_suffix.sdc

# Write the worst slacks
set figures [open $::env(CHECK_FIGURES) w]
write_worst_slacks $figures layout $mode $corner
close $figures

# Layout timing of one mode and corner

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] corner_session.tcl]
set_thread_count 4
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set views_dir $::env(VIEWS_DIR)

# Read the kit at this corner alone, the final layout from its DEF and its parasitics
# The layout is timed by OpenSTA, as sign-off and the views' session time it. The layout tool's own timer takes
# other arcs of some cells with conditional arcs, such as AO331 and the full adder, by up to 14 ps a stage, so a
# comparison through it would measure the two timers and not the views. The clock gates' Liberty is the views'
# session's copy.
suppress_msg 1212
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lib [ungated_corner_liberty $corner $::env(VIEWS_WORK)/liberty_$corner] {
  read_liberty $lib
}
read_def $::env(FINAL_DIR)/$design.def
read_spef $views_dir/${design}_$corner.spef

# Time the committed constraints of the mode after the tree
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
set ::clock_tree_built 1
read_sdc constraints/$mode$mode_sdc_suffix.sdc

# Write the worst slacks
set figures [open $::env(CHECK_FIGURES) w]
write_worst_slacks $figures layout $mode $corner
close $figures

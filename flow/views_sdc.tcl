# Constraints view of one mode

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
set_thread_count 4
set mode $::env(VIEW_MODE)
set views_dir $::env(VIEWS_DIR)

# Read the kit at both corners, the final layout and its parasitics
define_corners SS FF
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach corner {SS FF} {
  foreach lib [corner_liberty $corner] {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(FINAL_DIR)/$design.odb
foreach corner {SS FF} {
  read_spef -corner $corner $views_dir/${design}_$corner.spef
}

# Resolve the mode on the built tree
# Each port budget then names the register nearest the mean clock arrival at both corners as its reference pin,
# and the written file needs neither sign-off's port budget procedures nor the flow's files.
set ::clock_tree_built 1
read_sdc constraints/$mode$mode_sdc_suffix.sdc
set constraints $views_dir/${design}_$mode.sdc
write_sdc -digits 2 $constraints

# Drop the library from the driving cells
# With two corners loaded, write_sdc names the slow library there, and the file would not read at the fast corner.
set stream [open $constraints]
set text [read $stream]
close $stream
set dropped [regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text]
set stream [open $constraints w]
puts -nonewline $stream $text
close $stream
puts "wrote $constraints, library dropped from $dropped driving cells"

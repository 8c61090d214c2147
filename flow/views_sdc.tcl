# Constraints view

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lib [corner_liberty SS] {
  read_liberty $lib
}
read_db $::env(FINAL_DIR)/$design.odb
source $platform_dir/setRC.tcl
read_spef $::env(FINAL_DIR)/$design.spef

# Resolve the functional mode on the built tree
# The port budgets then name the register nearest the mean clock arrival as their reference pin.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
write_sdc -digits 2 $::env(VIEWS_DIR)/$design.sdc
puts "wrote $::env(VIEWS_DIR)/$design.sdc"

# Abstract view

source [file join [file dirname [info script]] settings.tcl]
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_db $::env(FINAL_DIR)/$design.odb

# Write pins and merged obstructions
# The obstructions follow the shapes, so M8 and M9 stay open between the supply straps for the chip's own grid.
write_abstract_lef $::env(VIEWS_DIR)/$design.lef
puts "wrote $::env(VIEWS_DIR)/$design.lef"

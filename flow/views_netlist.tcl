# Netlist view

source [file join [file dirname [info script]] settings.tcl]
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lib $liberty_files {
  read_liberty $lib
}
read_db $::env(FINAL_DIR)/$design.odb

# Find the cells without signal pins
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals [lmap mterm [$master getMTerms] {
      expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : [$mterm getName]}
    }]
    if {![llength $signals]} {
      lappend physical_only [$master getName]
    }
  }
}
puts "left out: [lsort $physical_only]"

# Write the netlist without supplies, fillers and taps
write_verilog -remove_cells $physical_only $::env(VIEWS_DIR)/$design.v
puts "wrote $::env(VIEWS_DIR)/$design.v"

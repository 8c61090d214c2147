# Parasitics view

source [file join [file dirname [info script]] settings.tcl]
set_thread_count 4
set views_dir $::env(VIEWS_DIR)

# Read the final layout from its DEF
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $::env(FINAL_DIR)/$design.def

# Give every cut the resistance that sign-off extracts with (ohm)
# The technology LEF gives the cuts none, so without these the view would lose the vias' share of each net's
# resistance. The values are the platform's V1 to V8, and V9 as V8.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Extract once for both corners
# The kit has one set of extraction rules, so the slow corner's maximum RC and the fast corner's minimum RC are
# the same file.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views_dir/${design}_SS.spef
file copy -force $views_dir/${design}_SS.spef $views_dir/${design}_FF.spef
puts "wrote $views_dir/${design}_SS.spef and ${design}_FF.spef"

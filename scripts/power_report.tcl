# Power of one activity window at the slow corner

# Read the kit at the slow corner
set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x128.lef
foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF_%s_SS_nldm_220122.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz AO_%s_SS_nldm_211120.lib.gz
                 OA_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt]
  }
}
read_liberty $platform_dir/lib/NLDM/fakeram_256x128.lib

# Read the layout and the functional constraints
read_def $::env(POWER_DEF)
read_sdc $::env(POWER_SDC)
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]

# Take parasitics from a SPEF, else extract them from the routed layout, else estimate them from placement
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set spef_file [expr {[info exists ::env(POWER_SPEF)] ? $::env(POWER_SPEF) : ""}]
if {$spef_file ne ""} {
  puts "parasitics: $spef_file"
  read_spef $spef_file
} elseif {$routed} {
  puts "parasitics: extracted from the routed layout"
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
} else {
  puts "parasitics: estimated from placement, because the layout has no routing"
  estimate_parasitics -placement
}

# Report the window's power
# An empty POWER_SAIF leaves the default activity in place, as the timing views' leakage figure is taken.
if {$::env(POWER_SAIF) ne ""} {
  read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
}
report_power -digits 5

# Report the spare cells' power by instance
# An empty match must stop the run, because a report without them would read as spare cells that draw nothing.
if {[info exists ::env(POWER_SPARE_PATTERN)]} {
  set spare_cells [get_cells -quiet $::env(POWER_SPARE_PATTERN)]
  if {![llength $spare_cells]} {
    puts "no instance matches $::env(POWER_SPARE_PATTERN)"
    exit 1
  }
  puts "spare cells: [llength $spare_cells] instances"
  report_power -instances $spare_cells -digits 5
}

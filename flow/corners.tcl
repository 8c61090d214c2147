# Corners and checks of the routed stages

# Liberty at one corner
# Setup is signed off at SS and hold at SS and FF, so every stage from the clock tree on times both. The SRAM has
# a typical view only, which serves both corners under its own derate in the SDC.
proc corner_liberty {code} {
  global platform_dir
  set files {}
  foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF_%s_%s_nldm_220122.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz AO_%s_%s_nldm_211120.lib.gz
                   OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
      lappend files $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt $code]
    }
  }
  lappend files $platform_dir/lib/NLDM/fakeram_256x128.lib
  return $files
}

# Read the kit at both corners and a saved stage
# Once the tree stands, the SDC measures the port budgets from the mean clock arrival, so it is read with
# clock_tree_built set.
proc open_corners {name {tree_built 1}} {
  global tech_lef cell_lefs layout_dir flow_sdc platform_dir dont_use_cells signal_layers clock_layers
  define_corners slow fast
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach corner {slow fast} code {SS FF} {
    foreach lib [corner_liberty $code] {
      read_liberty -corner $corner $lib
    }
  }
  read_db $layout_dir/$name.odb
  set ::clock_tree_built $tree_built
  read_sdc $flow_sdc
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  set_dont_use $dont_use_cells
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# Clock trunks route on the upper signal layers
set clock_layers M5-M7

# Worst slack of one corner and kind
proc corner_slack {corner kind} {
  set paths [find_timing_paths -path_delay $kind -scenes $corner -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    return "none"
  }
  format %.1f [get_property [lindex $paths 0] slack]
}

# Total negative slack of one corner and kind
proc corner_tns {corner kind} {
  set total 0.0
  foreach path [find_timing_paths -path_delay $kind -scenes $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set total [expr {$total + [get_property $path slack]}]
  }
  format %.1f $total
}

# Print setup and hold at both corners
proc report_corners {label} {
  foreach corner {slow fast} {
    puts [format "%s %s: setup WNS %s TNS %s, hold WNS %s TNS %s ps" $label $corner \
      [corner_slack $corner max] [corner_tns $corner max] [corner_slack $corner min] [corner_tns $corner min]]
  }
}

# Read extracted parasitics into both corners
# The kit has one set of extraction rules. Each corner reads the file on its own, so the fast corner's hold is
# timed on the extracted wires too.
proc extract_corners {spef_file} {
  global platform_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef_file
  foreach corner {slow fast} {
    read_spef -corner $corner $spef_file
  }
}

# Count the router's markers
proc router_markers {report_file} {
  drt::check_drc -output_file $report_file
  set category [[ord::get_db_block] findMarkerCategory DRC]
  if {$category eq "NULL"} {
    error "the router's check left no DRC markers category"
  }
  return [$category getMarkerCount]
}

# Layout settings

set design sawatch_pnc
set platform_dir $::env(PLATFORM_DIR)
set layout_dir $::env(LAYOUT_DIR)
set flow_sdc $::env(FLOW_SDC)
# The constraints of each mode are constraints/MODE.sdc, or constraints/MODE_1200.sdc where the 1.2 GHz grade's
# settings set the suffix
set mode_sdc_suffix ""
file mkdir $layout_dir

# Kit files, slow corner
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform_dir/lef/fakeram_256x128.lef]
set liberty_files {}
foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF_%s_SS_nldm_220122.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz AO_%s_SS_nldm_211120.lib.gz
                 OA_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
    lappend liberty_files $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt]
  }
}
lappend liberty_files $platform_dir/lib/NLDM/fakeram_256x128.lib

# Cells the layout may not add
# The small xp cells crowd M1 pin access, and every register must keep a scan twin.
set dont_use_cells {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx*
  ICGx1_* ICGx2p67DC_* ICGx3_* ICGx4* ICGx5* ICGx6p67DC_* ICGx8DC_*
}

# Floorplan
set site asap7sc7p5t
set target_utilization 0.54
set aspect_ratio 1.6
# The die margin is a multiple of the row height, the site and the M4 and M5 pitch, so that macros and pins stay
# on track.
set core_margin 2.16
set placement_grid 0.432
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
# Die width and height in um of the frozen outline. While the list is empty, the core is sized from the netlist.
set frozen_die {238.896 149.31}

# Macros
set macro_halo_x 1.08
set macro_halo_y 2.16
set bank_channel 12.0
set west_strip 24.0
set east_strip 0.0

# Power grid
set rail_strap_pitch 10.8
set mesh_width 1.6
set mesh_spacing 1.6
set mesh_pitch 12.0
set mesh_offset 3.0

# Layers
set signal_layers M2-M7
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_spacing_tracks 2

# Placement
set place_density 0.62

# Clock tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_sink_slew 60
set clock_max_skew 25
set clock_tree_options {}
# With 1, the unit root gates are held beside the clock port, where repair would otherwise move them
set root_gates_fixed 0
# With 1, the clock nets at the registers get the trunks' double spacing too
set clock_leaves_spaced 0

# Timing repair
# Hold is padded to 10 ps above the 8 ps uncertainty, since flat timing after routing reads a few ps worse.
set hold_margin 10
set eco_hold_margin 10

# Power recovery after routing
# Share of the paths with slack that the ECO stage gives to power, and the setup slacks it tries to keep, the
# smallest first; 0 skips it.
set recover_power_percent 0
set recover_power_setup_margins {10}

# Scan
set scan_chains_core 7
set scan_chains_fabric 1

# Threads
set_thread_count 6

# Read the kit and a saved stage
proc open_stage {name {constraints 1}} {
  global tech_lef cell_lefs liberty_files layout_dir flow_sdc platform_dir dont_use_cells signal_layers
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach lib $liberty_files {
    read_liberty $lib
  }
  read_db $layout_dir/$name.odb
  if {$constraints} {
    read_sdc $flow_sdc
  }
  source $platform_dir/setRC.tcl
  set_dont_use $dont_use_cells
  set_routing_layers -signal $signal_layers
}

# Count supply pins that are not on the net of their kind
proc unconnected_supply_pins {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [$iterm getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ne [expr {$type eq "POWER" ? "VDD" : "VSS"}]} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        incr count
      }
    }
  }
  return $count
}

# Save a stage as database and DEF
proc save_stage {name} {
  global layout_dir
  write_db $layout_dir/$name.odb
  write_def $layout_dir/$name.def
  puts "saved $layout_dir/$name.odb and .def"
}

# Steps that another implementation adds at a named point of a stage
# Its settings file defines a procedure stage_step_<point>. The released layouts define none, so their stages
# run as before.
proc stage_step {point} {
  if {[llength [info procs ::stage_step_$point]]} {
    ::stage_step_$point
  }
}

# Settings of another implementation of the same design
# A file named by LAYOUT_SETTINGS, such as the 1.2 GHz grade's, is read last, so its values and procedures
# replace those above. The released layouts name none.
if {[info exists ::env(LAYOUT_SETTINGS)] && $::env(LAYOUT_SETTINGS) ne ""} {
  source $::env(LAYOUT_SETTINGS)
}

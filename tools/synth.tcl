# Sawatch-PNC synthesis

# Output folder, flow SDC and RTL files in design.json order
lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
file mkdir $out_dir

set_thread_count 6

# Read the slow-corner libraries, macro last
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x128.lib

# Read the technology and cell views
read_lef -tech $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $::env(PLATFORM_DIR)/lef/fakeram_256x128.lef

# Cells kept out of the netlist
# Flip-flops without a scan twin (DFFHQx4, the set-reset and falling-edge kinds) and latches are barred, so that
# every register can be swapped to SDFH after the floorplan. Clock gates other than the RVT ICGx2 are barred, so
# that inferred gates match the ones that the RTL instantiates.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx* SDF*
  ICGx1_* ICGx2p67DC_* ICGx3_* ICGx4* ICGx5* ICGx6p67DC_* ICGx8DC_*
  ICGx2_ASAP7_75t_L ICGx2_ASAP7_75t_SL
}

# Tie cells
set_tie_cells -low {TIELOx1_ASAP7_75t_R L} -high {TIEHIx1_ASAP7_75t_R H}

# Sources
read_rtl -top sawatch_pnc $rtl_files

# Registers as written
# Sign-off's RTL check pairs registers by name, so none may be dropped, joined or inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Reset gates where the cells would keep an unknown value
# A four-state simulation of the netlist must see every control output known after reset, as the RTL does.
set_reset_gates -where_needed

# Keep the units apart
# Each unit stays a level of hierarchy, so that its cells carry its name.
set units {
  pnc_in pnc_writer pnc_symbuf pnc_ptrs_corr pnc_angle pnc_phase pnc_tapgen
  pnc_lane pnc_out pnc_ahb pnc_regs pnc_cdc pnc_ctrl
}
set_keep_hierarchy {*}$units

# Infer clock gates below the unit gates
set_clock_gating -cells ICGx2_ASAP7_75t_R

# Price leakage
# Leaky cells cost more, so SLVT is used only where slack needs it.
set_layout_estimate -figures {leak_price 0.3}

# Constraints
read_sdc -read_dir /opt/signoff $sdc_file

# Weigh power against area where a build asks for it, with the workload's activity at the ports where given
set power_options {}
if {[info exists ::env(SYNTH_POWER_WEIGHT)] && $::env(SYNTH_POWER_WEIGHT) ne ""} {
  set power_options [list -power $::env(SYNTH_POWER_WEIGHT)]
}
if {[info exists ::env(SYNTH_ACTIVITY)] && $::env(SYNTH_ACTIVITY) ne ""} {
  read_activity -scope pnc_tb/dut -clock clk $::env(SYNTH_ACTIVITY)
}

# Synthesize
synthesize -effort high -stages $out_dir/stages {*}$power_options
report_results

# Write reports, netlist, hints and register record
report_cell_usage > $out_dir/cell_usage.txt
report_checks -path_count 20 > $out_dir/worst_paths.txt
write_netlist -flat -paths $out_dir/sawatch_pnc.v
write_hints $out_dir/hints
write_register_record -flat $out_dir/registers.tsv

# Layout settings of the low-power build
# Read after flow/settings.tcl. The compact derivative's settings come first, so its outline, pins, straps and
# spare cells stay, and each value that differs from them is set here, by stage.

source [file join [file dirname [file normalize [info script]]] .. compact settings.tcl]

# Global placement: spare-cell groups and density as the compact derivative's, then the workload's power priced
# beside area, so that placement shortens the nets that switch most and lines registers up for their clock
rename stage_step_before_global_place compact_before_global_place
proc stage_step_before_global_place {} {
  compact_before_global_place
  source $::env(POWER_TEST_HOOK)
  power_test $::env(SYNTH_ACTIVITY) pnc_tb/dut 1
}

# Clock tree
# The root gates stay beside the clock port, where the tree above them is shortest, because that part runs in
# every idle cycle. Leaves aim at 68 ps at the slow corner in place of the libraries' 37.5 ps (about 40 ps at
# the typical corner), so that each drives more registers and fewer buffers switch. RVT buffers switch 6 to 9%
# less charge than LVT ones.
set root_gates_fixed 1
set clock_buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_sink_slew 85
set clock_tree_options {-max_slew 68}

# ECO: power recovery, then hold repair
# Cells on paths with slack are downsized or given a higher threshold voltage, keeping at least 5 ps of setup
# slack in the layout tool's timing where such a step stands. Hold repair then aims at 9 ps, not 10: routing
# after the ECO and sign-off's timing took 5.3 ps off a trial's hold.
set recover_power_percent 100
set recover_power_setup_margins {5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20}
set eco_hold_margin 9

# Global placement: the register file's dense spare grid at 8 um
# Its box ends at the east core edge and on the table's halo, where a flip-flop in the corner had three groups
# of a 10 um grid in reach; at 8 um the diagonal group lies within reach too.
set spare_dense {registers {square 8.0 6.0} estimator {square 10.0 6.0}}

# Scan stitching: each spare flip-flop is clocked from a gated branch of its domain, and so joins its chains
# The placement from which the dense regions are taken has no spare cells, so there is nothing to clock.
proc stage_step_before_scan_stitch {} {
  if {[file size [compact_file SPARE_REGIONS]]} {
    spare_flops_clock
  } else {
    puts "no spare flip-flops to clock: [compact_file SPARE_REGIONS] is empty"
  }
}

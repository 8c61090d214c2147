# Sawatch-PNC constraints

# Mode and periods (ps)
# The flow reads this file alone and times every mode at once. The mode files func.sdc and shift.sdc set
# sdc_mode first. The functional core period is 941 ps unless the file that sources this one sets
# core_period first, as the 1.2 GHz grade's files do.
if {![info exists sdc_mode]} {
  set sdc_mode flow
}
if {![info exists core_period]} {
  set core_period 941
}
if {$sdc_mode eq "shift"} {
  set clk_period 10000
  set hclk_period 10000
} else {
  set clk_period $core_period
  set hclk_period 2500
}

# Core clock
create_clock -name clk -period $clk_period [get_ports clk]

# Fabric clock
create_clock -name hclk -period $hclk_period [get_ports hclk]

# Uncertainty
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Functional mode
# Scan and test inputs are held low, so only the functional paths are timed.
if {$sdc_mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# Shift mode
# Scan enable and test mode are held high, so the chains and the reset bypass are timed at the shift clock.
if {$sdc_mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so it gets twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set fabric_edge [at_mean_arrival hclk]

# Detector stream
set detector_inputs [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast}]
set_input_delay {*}$core_edge -max 425 $detector_inputs
set_input_delay {*}$core_edge -min 0 $detector_inputs
set_output_delay {*}$core_edge -max 425 [get_ports s_axis_tready]
set_output_delay {*}$core_edge -min 0 [get_ports s_axis_tready]

# Demapper stream
set demapper_outputs [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast}]
set_output_delay {*}$core_edge -max 375 $demapper_outputs
set_output_delay {*}$core_edge -min 0 $demapper_outputs

# AHB-Lite
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$fabric_edge -max 1250 $ahb_inputs
set_input_delay {*}$fabric_edge -min 0 $ahb_inputs
set_output_delay {*}$fabric_edge -max 1250 $ahb_outputs
set_output_delay {*}$fabric_edge -min 0 $ahb_outputs

# Test ports
# Chains 0 to 6 shift on clk and chain 7 on hclk. Scan enable and test mode reach both domains, so each gets a
# budget on either clock.
set core_test_share 0.3
set fabric_test_share 0.3
set core_test_delay [expr {$core_test_share * $clk_period}]
set fabric_test_delay [expr {$fabric_test_share * $hclk_period}]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_edge -max $core_test_delay $core_scan_in
set_input_delay {*}$core_edge -min 0 $core_scan_in
set_output_delay {*}$core_edge -max $core_test_delay $core_scan_out
set_output_delay {*}$core_edge -min 0 $core_scan_out
set_input_delay {*}$fabric_edge -max $fabric_test_delay [get_ports {scan_in[7]}]
set_input_delay {*}$fabric_edge -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric_edge -max $fabric_test_delay [get_ports {scan_out[7]}]
set_output_delay {*}$fabric_edge -min 0 [get_ports {scan_out[7]}]
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$core_edge -max $core_test_delay $test_controls
set_input_delay {*}$core_edge -min 0 $test_controls
set_input_delay {*}$fabric_edge -max $fabric_test_delay -add_delay $test_controls
set_input_delay {*}$fabric_edge -min 0 -add_delay $test_controls

# The tester drives scan_en and test_mode in step with the clock of the registers they reach, so a change timed
# on one clock never has to reach registers of the other. The modes hold both ports, and only the flow leaves
# them free.
if {$sdc_mode eq "flow"} {
  set_false_path -from [get_clocks hclk] -through $test_controls -to [get_clocks clk]
  set_false_path -from [get_clocks clk] -through $test_controls -to [get_clocks hclk]
}

# Resets
# The budget times the synchronizer bypass of test mode. It is a tenth of the 941 ps functional period in every mode,
# because the same port delay also counts against the one-core-period bound of the first synchronizer stage below,
# which holds in shift mode too. The 1.2 GHz grade keeps these budgets in picoseconds, as it keeps the port budgets.
set_input_delay {*}$core_edge -max 94 [get_ports rst_n]
set_input_delay {*}$core_edge -min 0 [get_ports rst_n]
set_input_delay {*}$fabric_edge -max 250 [get_ports hresetn]
set_input_delay {*}$fabric_edge -min 0 [get_ports hresetn]

# Reset synchronizers
# rst_n and hresetn are asynchronous at the port. Their first stages are bounded to one core period, without
# hold, so that a reset edge is taken within a cycle of either clock.
set core_reset_first [get_pins {u_core_reset.stage[0]*/D}]
set fabric_reset_first [get_pins {u_fabric_reset.stage[0]*/D}]
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n] -to $core_reset_first
set_false_path -hold -from [get_ports rst_n] -to $core_reset_first
set_max_delay $core_period -ignore_clock_latency -from [get_ports hresetn] -to $fabric_reset_first
set_false_path -hold -from [get_ports hresetn] -to $fabric_reset_first

# Objects inside a unit
# Synthesis keeps each unit as a level of hierarchy (u_cdc/name), and the flat netlist joins the same names with
# a dot (u_cdc.name), so both spellings are tried. A pattern that matches neither is an error.
proc unit_objects {kind unit pattern} {
  foreach separator {. /} {
    set found [get_$kind -quiet $unit$separator$pattern]
    if {[llength $found]} {
      return $found
    }
  }
  error "no $kind match $unit.$pattern"
}

# Crossing synchronizers
# The request enters the core through three stages and the acknowledge and active flag leave it through two.
# Only the first stages see the other clock, and their delay is bounded to one core period without hold.
set core_sync_first [unit_objects pins u_cdc {u_core.u_sync_core.stage[0]*/D}]
set fabric_sync_first [unit_objects pins u_cdc {u_sync_fabric.stage[0]*/D}]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks hclk] -to $core_sync_first
set_false_path -hold -from [get_clocks hclk] -to $core_sync_first
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to $fabric_sync_first
set_false_path -hold -from [get_clocks clk] -to $fabric_sync_first

# Held request and response
# These registers do not change while the synchronized request or acknowledge is up, and the other side copies
# them only once its synchronizer shows that flag, two or three cycles later. Their paths are bounded to one core
# period without hold, so the copy never sees a word in flight.
set held_request [unit_objects cells u_cdc {request_*}]
set held_response [unit_objects cells u_cdc {u_core.core_response*}]
set_max_delay $core_period -ignore_clock_latency -from $held_request -to [get_clocks clk]
set_false_path -hold -from $held_request -to [get_clocks clk]
set_max_delay $core_period -ignore_clock_latency -from $held_response -to [get_clocks hclk]
set_false_path -hold -from $held_response -to [get_clocks hclk]

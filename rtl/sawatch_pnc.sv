// Sawatch-PNC phase noise compensation
module sawatch_pnc
  import pnc_pkg::*;
#(
  parameter int NUM_TAPS = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk,
  input  logic        hresetn,

  // Detector stream
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic [47:0] s_axis_tdata,
  input  logic [19:0] s_axis_tuser,
  input  logic        s_axis_tlast,

  // Demapper stream
  output logic        m_axis_tvalid,
  output logic [47:0] m_axis_tdata,
  output logic [16:0] m_axis_tuser,
  output logic        m_axis_tlast,

  // AHB-Lite slave
  input  logic        ahb_hsel,
  input  logic [12:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // Test
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int TAP_STORE_BITS = 2 * USERS * NUM_TAPS * 2 * TAP_BITS;

  // Resets
  logic core_rst_n;
  logic fabric_rst_n;

  // Input stage
  logic        beat_valid;
  logic [47:0] beat_data;
  logic [19:0] beat_tag;
  logic [11:0] beat_count;
  logic        beat_first;
  logic        close_valid;
  logic        close_accept;
  logic [3:0]  close_cause;
  logic [3:0]  close_symbol;

  // Writer and buffer
  logic                writer_full;
  logic [1:0]          wq_valid;
  logic [1:0][9:0]     wq_addr;
  logic [1:0][119:0]   wq_data;
  logic [1:0]          wq_take;
  logic                sym_valid;
  logic [7:0]          sym_base;
  logic [3:0]          sym_index;
  logic [7:0]          read_pointer;
  logic                read_valid;
  logic [9:0]          read_address;
  logic [1:0][119:0]   read_word;

  // Schedule
  logic       seq_valid;
  logic       seq_start;
  logic       seq_first_word;
  logic [1:0] seq_user;
  logic [2:0] seq_index;
  logic       seq_set;
  logic [9:0] seq_subcarrier;
  logic [3:0] seq_symbol;
  logic       seq_first_beat;
  logic       seq_last_beat;
  logic [1:0][2*RE_BITS-1:0] lane_data;

  // Estimator
  logic            hold_valid;
  logic [3:0]      hold_symbol;
  logic [3:0]      hold_slope_shift;
  logic [15:0]     hold_gap_limit;
  logic [8*24-1:0] hold_x;
  logic [8*24-1:0] hold_y;
  logic [8*10-1:0] hold_count;
  logic            ahead_valid;
  logic            ahead_has_ptrs;
  logic            angle_valid;
  logic            angle_has_ptrs;
  logic [15:0]     angle_theta;
  logic            phase_valid;
  logic [15:0]     phase_value;
  logic            quant_valid;
  logic [7:0]      quant_address;
  logic [TAP_STORE_BITS-1:0] tap_store;
  logic            tap_written;
  logic [2:0]      tap_user;
  logic            tap_set;

  // Table port and configuration
  logic         table_request;
  logic         table_write;
  logic [7:0]   table_address;
  logic [127:0] table_write_data;
  logic         table_done;
  logic [127:0] table_read_data;
  logic [3:0]   cfg_slope_shift;
  logic [15:0]  cfg_gap_limit;
  logic         cfg_loaded;

  // Fabric side
  logic        access_valid;
  logic        access_start;
  logic        access_write;
  logic        access_channel;
  logic [12:2] access_address;
  logic        access_done;
  logic        access_error;
  logic [31:0] register_read_data;
  logic        core_active;
  logic        push_pending;
  logic [31:0] response_data;
  logic [3:0]  slope_shift;
  logic [15:0] gap_limit;
  logic        config_written;
  logic [95:0] table_words;

  // Chains are stitched in the netlist
  logic scan_in_unused;
  assign scan_in_unused = ^scan_in;
  assign scan_out = 8'd0;

  // Reset synchronizers
  pnc_reset_sync #(
    .STAGES(3)
  ) u_core_reset (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  pnc_reset_sync #(
    .STAGES(2)
  ) u_fabric_reset (
    .clk(hclk),
    .rst_n_in(hresetn),
    .test_mode(test_mode),
    .rst_n_out(fabric_rst_n)
  );

  // Stream path
  pnc_in u_in (
    .clk(clk),
    .rst_n(core_rst_n),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .cfg_loaded(cfg_loaded),
    .writer_full(writer_full),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_tag(beat_tag),
    .beat_count(beat_count),
    .beat_first(beat_first),
    .close_valid(close_valid),
    .close_accept(close_accept),
    .close_cause(close_cause),
    .close_symbol(close_symbol)
  );

  pnc_writer u_writer (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_count(beat_count),
    .beat_first(beat_first),
    .close_valid(close_valid),
    .close_accept(close_accept),
    .close_symbol(close_symbol),
    .writer_full(writer_full),
    .wq_valid(wq_valid),
    .wq_addr(wq_addr),
    .wq_data(wq_data),
    .wq_take(wq_take),
    .sym_valid(sym_valid),
    .sym_base(sym_base),
    .sym_index(sym_index),
    .read_pointer(read_pointer)
  );

  pnc_symbuf u_symbuf (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .wq_valid(wq_valid),
    .wq_addr(wq_addr),
    .wq_data(wq_data),
    .wq_take(wq_take),
    .read_valid(read_valid),
    .read_address(read_address),
    .read_word(read_word)
  );

  pnc_ctrl #(
    .NUM_TAPS(NUM_TAPS)
  ) u_ctrl (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .sym_valid(sym_valid),
    .sym_base(sym_base),
    .sym_index(sym_index),
    .read_pointer(read_pointer),
    .tap_written(tap_written),
    .tap_user(tap_user),
    .tap_set(tap_set),
    .read_valid(read_valid),
    .read_address(read_address),
    .seq_valid(seq_valid),
    .seq_start(seq_start),
    .seq_first_word(seq_first_word),
    .seq_user(seq_user),
    .seq_index(seq_index),
    .seq_set(seq_set),
    .seq_subcarrier(seq_subcarrier),
    .seq_symbol(seq_symbol),
    .seq_first_beat(seq_first_beat),
    .seq_last_beat(seq_last_beat)
  );

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    pnc_lane #(
      .NUM_TAPS(NUM_TAPS),
      .LANE(lane)
    ) u_lane (
      .clk(clk),
      .rst_n(core_rst_n),
      .scan_en(scan_en),
      .seq_valid(seq_valid),
      .seq_start(seq_start),
      .seq_first_word(seq_first_word),
      .seq_user(seq_user),
      .seq_index(seq_index),
      .seq_set(seq_set),
      .read_word(read_word[lane]),
      .tap_store(tap_store),
      .lane_data(lane_data[lane])
    );
  end

  pnc_out u_out (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .seq_valid(seq_valid),
    .seq_subcarrier(seq_subcarrier),
    .seq_user(seq_user),
    .seq_symbol(seq_symbol),
    .seq_first_beat(seq_first_beat),
    .seq_last_beat(seq_last_beat),
    .lane0_data(lane_data[0]),
    .lane1_data(lane_data[1]),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast)
  );

  // Estimator chain
  pnc_ptrs_corr u_ptrs_corr (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_tag(beat_tag),
    .beat_count(beat_count),
    .beat_first(beat_first),
    .close_valid(close_valid),
    .close_accept(close_accept),
    .close_symbol(close_symbol),
    .cfg_slope_shift(cfg_slope_shift),
    .cfg_gap_limit(cfg_gap_limit),
    .hold_valid(hold_valid),
    .hold_symbol(hold_symbol),
    .hold_slope_shift(hold_slope_shift),
    .hold_gap_limit(hold_gap_limit),
    .hold_x(hold_x),
    .hold_y(hold_y),
    .hold_count(hold_count)
  );

  pnc_angle u_angle (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .hold_valid(hold_valid),
    .hold_x(hold_x),
    .hold_y(hold_y),
    .hold_count(hold_count),
    .ahead_valid(ahead_valid),
    .ahead_has_ptrs(ahead_has_ptrs),
    .angle_valid(angle_valid),
    .angle_has_ptrs(angle_has_ptrs),
    .angle_theta(angle_theta)
  );

  pnc_phase u_phase (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .hold_symbol(hold_symbol),
    .hold_slope_shift(hold_slope_shift),
    .hold_gap_limit(hold_gap_limit),
    .ahead_valid(ahead_valid),
    .ahead_has_ptrs(ahead_has_ptrs),
    .angle_valid(angle_valid),
    .angle_has_ptrs(angle_has_ptrs),
    .angle_theta(angle_theta),
    .phase_valid(phase_valid),
    .phase_value(phase_value),
    .quant_valid(quant_valid),
    .quant_address(quant_address)
  );

  pnc_tapgen #(
    .NUM_TAPS(NUM_TAPS)
  ) u_tapgen (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .phase_valid(phase_valid),
    .phase_value(phase_value),
    .quant_valid(quant_valid),
    .quant_address(quant_address),
    .table_request(table_request),
    .table_write(table_write),
    .table_address(table_address),
    .table_write_data(table_write_data),
    .table_done(table_done),
    .table_read_data(table_read_data),
    .tap_store(tap_store),
    .tap_written(tap_written),
    .tap_user(tap_user),
    .tap_set(tap_set)
  );

  // Fabric side and crossing
  pnc_ahb u_ahb (
    .hclk(hclk),
    .rst_n(fabric_rst_n),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .access_valid(access_valid),
    .access_start(access_start),
    .access_write(access_write),
    .access_channel(access_channel),
    .access_address(access_address),
    .access_done(access_done),
    .access_error(access_error),
    .core_active(core_active),
    .read_data(register_read_data)
  );

  pnc_regs u_regs (
    .hclk(hclk),
    .rst_n(fabric_rst_n),
    .scan_en(scan_en),
    .access_valid(access_valid),
    .access_start(access_start),
    .access_write(access_write),
    .access_channel(access_channel),
    .access_address(access_address),
    .write_data(ahb_hwdata),
    .access_done(access_done),
    .access_error(access_error),
    .read_data(register_read_data),
    .core_active(core_active),
    .push_pending(push_pending),
    .response_data(response_data),
    .slope_shift(slope_shift),
    .gap_limit(gap_limit),
    .config_written(config_written),
    .table_words(table_words)
  );

  pnc_cdc u_cdc (
    .hclk(hclk),
    .hclk_rst_n(fabric_rst_n),
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .access_start(access_start),
    .access_write(access_write),
    .access_channel(access_channel),
    .access_address(access_address),
    .write_data(ahb_hwdata),
    .table_words(table_words),
    .slope_shift(slope_shift),
    .gap_limit(gap_limit),
    .config_written(config_written),
    .access_done(access_done),
    .access_error(access_error),
    .response_data(response_data),
    .core_active(core_active),
    .push_pending(push_pending),
    .beat_valid(beat_valid),
    .beat_first(beat_first),
    .close_valid(close_valid),
    .close_accept(close_accept),
    .close_cause(close_cause),
    .table_request(table_request),
    .table_write(table_write),
    .table_address(table_address),
    .table_write_data(table_write_data),
    .table_done(table_done),
    .table_read_data(table_read_data),
    .cfg_slope_shift(cfg_slope_shift),
    .cfg_gap_limit(cfg_gap_limit),
    .cfg_loaded(cfg_loaded)
  );

endmodule

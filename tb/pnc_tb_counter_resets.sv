// Sawatch-PNC counter clear and reset testbench
`timescale 1ns / 1ps

module pnc_tb_counter_resets;

  import pnc_pkg::*;

  localparam int MAX_LINES = 32768;
  localparam int SYMBOL_BEATS = BEATS_PER_SYMBOL;
  localparam int ERROR_PRINT_LIMIT = 40;
  localparam string CASE_FOLDER = "tests/cases/workload/";

  // Clock placement, as in the main testbench
  localparam real HCLK_PERIOD_NS = 2.5;
  localparam real CLK_FIRST_EDGE_NS = 0.5;
  localparam real HCLK_FIRST_EDGE_NS = 1.3137;
  localparam real CLK_DRIVE_NS = 0.1;
  localparam real CLK_SAMPLE_NS = 0.1;
  localparam real HCLK_DRIVE_NS = 0.2;
  localparam real HCLK_SAMPLE_NS = 0.2;

  localparam int CORE_RESET_CYCLES = 16;
  localparam int FABRIC_RESET_CYCLES = 4;

  // Register map
  localparam logic [12:0] CORE_STATUS_ADDRESS = 13'h000C;
  localparam logic [12:0] DROP_FLAGS_ADDRESS = 13'h0010;
  localparam logic [12:0] DROP_COUNT_ADDRESS = 13'h0014;
  localparam logic [12:0] SYMBOL_COUNT_ADDRESS = 13'h0018;
  localparam logic [12:0] TABLE_ADDRESS = 13'h1000;
  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [2:0] HSIZE_WORD = 3'd2;

  localparam int XFER_OKAY = 1;
  localparam int XFER_ERROR = 2;
  localparam int XFER_ABANDONED = 3;

  // Closes of the symbols that the cases send
  localparam int CLOSE_EARLY_TLAST = 0;
  localparam int CLOSE_ACCEPTED = 1;
  localparam int CLOSE_NO_TLAST = 2;

  // Clear sweep, in clk cycles from the clear's issue to the edge that accepts the closing beat, as in the
  // counters run of the main testbench. The close meets the clear at offset 10 at the phase used.
  localparam int CLEAR_SWEEP_FIRST = 5;
  localparam int CLEAR_SWEEP_POINTS = 10;

  localparam int COUNT_LIMIT = 65535;
  localparam int PROGRESS_SYMBOLS = 4096;

  // Design ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic hclk = 1'b0;
  logic hresetn = 1'b0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic [47:0] s_axis_tdata = '0;
  logic [19:0] s_axis_tuser = '0;
  logic s_axis_tlast = 1'b0;
  logic m_axis_tvalid;
  logic [47:0] m_axis_tdata;
  logic [16:0] m_axis_tuser;
  logic m_axis_tlast;
  logic ahb_hsel = 1'b0;
  logic [12:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = HTRANS_IDLE;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = HSIZE_WORD;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic [7:0] scan_out;

  // Single slave on the bus, so its hreadyout is the bus hready
  assign ahb_hready = ahb_hreadyout;

  sawatch_pnc dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  // Run state
  string case_name = "clear_at_limit";
  int error_total = 0;
  real clk_period_ns = 0.941;
  int phase_period = 0;
  longint access_lag = -1;
  longint clk_cycle = 0;
  longint hclk_cycle = 0;
  event clk_drive;
  event clk_sample;
  event hclk_drive;
  event hclk_sample;
  logic hclk_strobe = 1'b0;
  int ahb_violations;

  // Symbol 0 of the workload case, sent with its own index 0 so that every copy starts a new phase track
  logic [95:0] beats [MAX_LINES];
  logic [79:0] expected [MAX_LINES];
  logic [127:0] table_entries [256];
  logic [31:0] case_counts [5];

  // Demapper stream
  bit checking = 1'b0;
  int output_index = 0;
  longint output_beats = 0;
  longint symbols_sent = 0;

  // AHB master
  event access_started;
  longint access_start_clk = 0;
  longint access_start_hclk = 0;
  longint access_end_clk = 0;
  longint access_end_hclk = 0;

  pnc_tb_ahb_monitor u_ahb_monitor (
    .strobe(hclk_strobe),
    .hresetn(hresetn),
    .hsel(ahb_hsel),
    .htrans(ahb_htrans),
    .hreadyout(ahb_hreadyout),
    .hresp(ahb_hresp),
    .violations(ahb_violations)
  );

  // ------------------------------------------------------------------
  // Reporting

  task automatic note(input string message);
    $display("[%s] %12.3f ns  %s", case_name, $realtime, message);
  endtask

  task automatic fail(input string message);
    error_total++;
    if (error_total <= ERROR_PRINT_LIMIT) begin
      $error("%s", message);
    end
  endtask

  task automatic finish_run();
    note($sformatf("%0d output beats checked, %0d errors, %0d AHB response errors", output_beats, error_total,
                   ahb_violations));
    $display("FIGURE cycles %0d", clk_cycle);
    if (error_total == 0 && ahb_violations == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // ------------------------------------------------------------------
  // Clocks

  initial begin : core_clock
    real edge_ns;
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) begin
      clk_period_ns = 0.941;
    end
    forever begin
      edge_ns = CLK_FIRST_EDGE_NS + real'(clk_cycle) * clk_period_ns;
      #(edge_ns - $realtime);
      clk = 1'b1;
      clk_cycle++;
      #(CLK_DRIVE_NS);
      ->clk_drive;
      #(edge_ns + clk_period_ns / 2.0 - $realtime);
      clk = 1'b0;
      #(edge_ns + clk_period_ns - CLK_SAMPLE_NS - $realtime);
      ->clk_sample;
    end
  end

  initial begin : fabric_clock
    real edge_ns;
    forever begin
      edge_ns = HCLK_FIRST_EDGE_NS + real'(hclk_cycle) * HCLK_PERIOD_NS;
      #(edge_ns - $realtime);
      hclk = 1'b1;
      hclk_cycle++;
      #(HCLK_DRIVE_NS);
      hclk_strobe = 1'b0;
      ->hclk_drive;
      #(edge_ns + HCLK_PERIOD_NS / 2.0 - $realtime);
      hclk = 1'b0;
      #(edge_ns + HCLK_PERIOD_NS - HCLK_SAMPLE_NS - $realtime);
      hclk_strobe = 1'b1;
      ->hclk_sample;
    end
  end

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(clk_drive);
  endtask

  task automatic wait_hclk(input int cycles);
    repeat (cycles) @(hclk_drive);
  endtask

  // Find the clk cycles after which both clocks return to the same phase, so that every access of a sweep
  // crosses the channel with the same timing
  function automatic int clock_phase_period();
    int a;
    int b;
    int t;
    a = int'(clk_period_ns * 1000.0);
    b = int'(HCLK_PERIOD_NS * 1000.0);
    while (b != 0) begin
      t = a % b;
      a = b;
      b = t;
    end
    return int'(HCLK_PERIOD_NS * 1000.0) / a;
  endfunction

  function automatic longint phase_edge(input int lead);
    return ((clk_cycle + lead) / phase_period + 1) * phase_period;
  endfunction

  task automatic check_access_phase(input longint issue_edge);
    if (access_lag < 0) begin
      access_lag = access_start_clk - issue_edge;
    end else if (access_start_clk - issue_edge != access_lag) begin
      fail("bench error: an access started at another clock phase");
    end
  endtask

  // ------------------------------------------------------------------
  // Case file

  function automatic int count_lines(input string path);
    int fd;
    int lines;
    string text;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      return -1;
    end
    lines = 0;
    while ($fgets(text, fd) > 0) begin
      lines++;
    end
    $fclose(fd);
    return lines;
  endfunction

  task automatic load_case();
    int lines [3];
    note($sformatf("loading %s", CASE_FOLDER));
    lines[0] = count_lines({CASE_FOLDER, "counts.hex"});
    if (lines[0] != 5) begin
      fail($sformatf("case file %scounts.hex has %0d lines, 5 expected", CASE_FOLDER, lines[0]));
      finish_run();
    end
    $readmemh({CASE_FOLDER, "counts.hex"}, case_counts);
    lines[1] = count_lines({CASE_FOLDER, "beats.hex"});
    lines[2] = count_lines({CASE_FOLDER, "expect.hex"});
    if (lines[1] != int'(case_counts[0]) || lines[2] != int'(case_counts[1]) || lines[1] > MAX_LINES ||
        lines[2] > MAX_LINES || lines[1] <= SYMBOL_BEATS || lines[2] < SYMBOL_BEATS) begin
      fail($sformatf("case %s has %0d beats and %0d output beats, which disagree with its counts or the bench",
                     CASE_FOLDER, lines[1], lines[2]));
      finish_run();
    end
    $readmemh({CASE_FOLDER, "beats.hex"}, beats);
    $readmemh({CASE_FOLDER, "expect.hex"}, expected);
    $readmemh({CASE_FOLDER, "table.hex"}, table_entries);

    // Check that the case opens with its flush beat and that symbol 0 closes on its 3,168th beat
    if (beats[0][68] !== 1'b1 || beats[SYMBOL_BEATS][68] !== 1'b1 || beats[SYMBOL_BEATS][54:51] !== 4'd0) begin
      fail("case does not open with a flush beat and a symbol 0 of 3,168 beats");
      finish_run();
    end
  endtask

  // ------------------------------------------------------------------
  // AHB-Lite master, one transfer at a time

  task automatic ahb_drive_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwrite = 1'b0;
    ahb_hsize = HSIZE_WORD;
  endtask

  // An immediate transfer drives its address phase in the current time step, which must be an hclk drive point.
  // The master resets with the fabric, so a transfer that meets hresetn low is abandoned.
  task automatic ahb_access(input logic write, input logic [12:0] address, input logic [31:0] data_out,
                            input bit immediate, output int status, output logic [31:0] data_in);
    data_in = '0;
    if (!immediate) begin
      @(hclk_drive);
    end
    if (hresetn !== 1'b1) begin
      status = XFER_ABANDONED;
      return;
    end
    ahb_hsel = 1'b1;
    ahb_htrans = HTRANS_NONSEQ;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = HSIZE_WORD;
    access_start_clk = clk_cycle;
    access_start_hclk = hclk_cycle;
    ->access_started;
    do begin
      @(hclk_sample);
      if (hresetn !== 1'b1) begin
        ahb_drive_idle();
        status = XFER_ABANDONED;
        return;
      end
    end while (ahb_hreadyout !== 1'b1);

    // Data phase, with wait states while the core is reached
    @(hclk_drive);
    ahb_drive_idle();
    ahb_hwdata = write ? data_out : $urandom();
    forever begin
      @(hclk_sample);
      if (hresetn !== 1'b1) begin
        status = XFER_ABANDONED;
        return;
      end
      if (ahb_hreadyout === 1'b1) begin
        break;
      end
    end
    data_in = ahb_hrdata;
    status = (ahb_hresp === 1'b0) ? XFER_OKAY : XFER_ERROR;
    access_end_clk = clk_cycle;
    access_end_hclk = hclk_cycle;
  endtask

  function automatic string status_text(input int status);
    case (status)
      XFER_OKAY: return "OKAY";
      XFER_ERROR: return "ERROR";
      XFER_ABANDONED: return "abandoned";
      default: return "pending";
    endcase
  endfunction

  function automatic string register_name(input logic [12:0] address);
    case (address)
      CORE_STATUS_ADDRESS: return "CORE_STATUS";
      DROP_FLAGS_ADDRESS: return "DROP_FLAGS";
      DROP_COUNT_ADDRESS: return "DROP_COUNT";
      SYMBOL_COUNT_ADDRESS: return "SYMBOL_COUNT";
      default: return "register";
    endcase
  endfunction

  task automatic ahb_write(input logic [12:0] address, input logic [31:0] value, input string what);
    logic [31:0] unused;
    int status;
    ahb_access(1'b1, address, value, 1'b0, status, unused);
    if (status != XFER_OKAY) begin
      fail($sformatf("write of %s at 0x%04h ended %s", what, address, status_text(status)));
    end
  endtask

  task automatic ahb_read(input logic [12:0] address, output logic [31:0] value, input string what);
    int status;
    ahb_access(1'b0, address, '0, 1'b0, status, value);
    if (status != XFER_OKAY) begin
      fail($sformatf("read of %s at 0x%04h ended %s", what, address, status_text(status)));
    end
  endtask

  task automatic expect_read(input logic [12:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    int status;
    ahb_access(1'b0, address, '0, 1'b0, status, data);
    if (status != XFER_OKAY) begin
      fail($sformatf("read of %s at 0x%04h ended %s", what, address, status_text(status)));
    end else if (data !== value) begin
      fail($sformatf("read of %s at 0x%04h gave 0x%08h, 0x%08h expected", what, address, data, value));
    end
  endtask

  task automatic expect_counts(input logic [31:0] flags, input int drops, input int symbols, input string when);
    expect_read(DROP_FLAGS_ADDRESS, flags, {"DROP_FLAGS ", when});
    expect_read(DROP_COUNT_ADDRESS, 32'(drops), {"DROP_COUNT ", when});
    expect_read(SYMBOL_COUNT_ADDRESS, 32'(symbols), {"SYMBOL_COUNT ", when});
  endtask

  // Start an access at a clk edge of the sweep's phase
  task automatic access_at(input longint issue_edge, input logic write, input logic [12:0] address,
                           input logic [31:0] data_out, output int status, output logic [31:0] data_in);
    do begin
      @(clk_drive);
    end while (clk_cycle < issue_edge);
    ahb_access(write, address, data_out, 1'b0, status, data_in);
  endtask

  // Wait until the fabric side sees the core active and no configuration push is pending
  task automatic wait_core_ready();
    logic [31:0] data;
    int status;
    for (int poll = 0; poll < 2000; poll++) begin
      ahb_access(1'b0, CORE_STATUS_ADDRESS, '0, 1'b0, status, data);
      if (status == XFER_OKAY && data[1:0] == 2'b01) begin
        return;
      end
    end
    fail($sformatf("CORE_STATUS never showed the core active and configured (last 0x%08h)", data));
    finish_run();
  endtask

  // ------------------------------------------------------------------
  // Resets

  task automatic power_up_reset();
    note("power-up reset");
    rst_n = 1'b0;
    hresetn = 1'b0;
    fork
      begin
        wait_clk(24);
        rst_n = 1'b1;
      end
      begin
        wait_hclk(8);
        hresetn = 1'b1;
      end
    join
  endtask

  // Both pulses start and end at a drive point, so they last exactly the minimum
  task automatic pulse_core_reset();
    rst_n = 1'b0;
    wait_clk(CORE_RESET_CYCLES);
    rst_n = 1'b1;
  endtask

  task automatic pulse_fabric_reset();
    hresetn = 1'b0;
    wait_hclk(FABRIC_RESET_CYCLES);
    hresetn = 1'b1;
  endtask

  // ------------------------------------------------------------------
  // Detector and demapper streams

  task automatic stream_idle();
    s_axis_tvalid = 1'b0;
    s_axis_tdata = {16'($urandom()), $urandom()};
    s_axis_tuser = 20'($urandom());
    s_axis_tlast = 1'($urandom());
  endtask

  task automatic present_beat(input logic [95:0] line);
    s_axis_tvalid = 1'b1;
    s_axis_tdata = line[47:0];
    s_axis_tuser = line[67:48];
    s_axis_tlast = line[68];
  endtask

  task automatic wait_stream_ready();
    for (int waited = 0; waited < 40000; waited++) begin
      @(clk_sample);
      if (s_axis_tready === 1'b1) begin
        return;
      end
    end
    fail("s_axis_tready never rose");
    finish_run();
  endtask

  // Present the flush beat until it is taken, which ends the discard after a core reset
  task automatic send_flush();
    wait_stream_ready();
    @(clk_drive);
    present_beat(beats[0]);
    do begin
      @(clk_sample);
    end while (s_axis_tready !== 1'b1);
    @(clk_drive);
    stream_idle();
  endtask

  function automatic int close_beats(input int kind);
    return (kind == CLOSE_EARLY_TLAST) ? 1 : SYMBOL_BEATS;
  endfunction

  function automatic logic [95:0] close_line(input int kind, input int beat);
    logic [95:0] line;
    if (kind == CLOSE_EARLY_TLAST) begin
      line = {27'd0, 1'b1, 10'd1, 10'd0, 48'h0123_4567_89AB};
    end else begin
      line = beats[1 + beat];
      if (kind == CLOSE_NO_TLAST) begin
        line[68] = 1'b0;
      end
    end
    return line;
  endfunction

  // Present one symbol in consecutive cycles, so that its closing beat is accepted at the given clk edge
  task automatic close_symbol_at(input int kind, input longint close_edge);
    int count;
    count = close_beats(kind);
    if (clk_cycle >= close_edge - count) begin
      fail("bench error: symbol scheduled too late for its close");
      return;
    end
    do begin
      @(clk_drive);
    end while (clk_cycle < close_edge - count);

    for (int i = 0; i < count; i++) begin
      present_beat(close_line(kind, i));
      @(clk_sample);
      if (s_axis_tready !== 1'b1) begin
        fail($sformatf("s_axis_tready low at beat %0d of a timed symbol", i));
      end
      @(clk_drive);
    end

    // End the discard that a missing tlast starts
    if (kind == CLOSE_NO_TLAST) begin
      present_beat(beats[0]);
      @(clk_sample);
      if (s_axis_tready !== 1'b1) begin
        fail("s_axis_tready low at the flush beat");
      end
      @(clk_drive);
    end
    stream_idle();
    if (kind == CLOSE_ACCEPTED) begin
      symbols_sent++;
    end
  endtask

  task automatic send_symbol(input int kind);
    close_symbol_at(kind, clk_cycle + close_beats(kind) + 1);
  endtask

  // Send one-beat symbols, one drop a cycle, which the block drops for their early tlast
  task automatic send_short_symbols(input int count);
    for (int i = 0; i < count; i++) begin
      @(clk_drive);
      present_beat({27'd0, 1'b1, 10'd1, 10'd0, 48'h0123_4567_89AB ^ 48'(i)});
      @(clk_sample);
      if (s_axis_tready !== 1'b1) begin
        fail("s_axis_tready low while a short symbol is presented");
        finish_run();
      end
    end
    @(clk_drive);
    stream_idle();
  endtask

  // Send accepted symbols back to back at the full rate, and report the progress
  task automatic send_symbols(input int count);
    for (int s = 0; s < count; s++) begin
      for (int i = 1; i <= SYMBOL_BEATS; i++) begin
        @(clk_drive);
        present_beat(beats[i]);
        @(clk_sample);
        while (s_axis_tready !== 1'b1) begin
          @(clk_drive);
          @(clk_sample);
        end
      end
      symbols_sent++;
      if ((s + 1) % PROGRESS_SYMBOLS == 0) begin
        note($sformatf("%0d of %0d symbols sent, clk cycle %0d", s + 1, count, clk_cycle));
      end
    end
    @(clk_drive);
    stream_idle();
  endtask

  // Every accepted symbol is symbol 0 of the case, so the output repeats its 3,168 beats
  initial begin : output_monitor
    logic [65:0] beat;
    forever begin
      @(clk_sample);
      if (!checking) begin
        continue;
      end
      if ($isunknown(m_axis_tvalid)) begin
        fail("m_axis_tvalid unknown");
        continue;
      end
      if (!m_axis_tvalid) begin
        continue;
      end
      beat = {m_axis_tlast, m_axis_tuser, m_axis_tdata};
      if (output_beats >= symbols_sent * SYMBOL_BEATS) begin
        fail($sformatf("output beat %0d beyond the %0d accepted symbols", output_beats, symbols_sent));
      end else if (beat !== expected[output_index][65:0]) begin
        fail($sformatf("output beat %0d of a symbol differs: 0x%017h, 0x%017h expected", output_index, beat,
                       expected[output_index][65:0]));
      end
      output_beats++;
      output_index = (output_index + 1) % SYMBOL_BEATS;
    end
  end

  task automatic wait_symbols_out();
    int waited;
    waited = 0;
    while (output_beats < symbols_sent * SYMBOL_BEATS) begin
      @(clk_sample);
      waited++;
      if (waited > 2 * SYMBOL_BEATS + 1000) begin
        fail($sformatf("%0d output beats seen, %0d expected", output_beats, symbols_sent * SYMBOL_BEATS));
        finish_run();
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Common start

  // Reset both domains, load table entry 0, which every symbol here looks up, and flush the input
  task automatic start_core();
    power_up_reset();
    wait_core_ready();
    for (int j = 0; j < 4; j++) begin
      ahb_write(TABLE_ADDRESS + 13'(4 * j), table_entries[0][32*j+:32], "table entry 0");
    end
    checking = 1'b1;
    send_flush();
  endtask

  // Step a close across a W1C write of its own cause bit and return the offset of the step from 0 to 1,
  // where the close meets the write and the new cause wins, or -1
  task automatic sweep_flag_clear(input int kind, input int flag_bit, output int step);
    int values [CLEAR_SWEEP_POINTS];
    logic [31:0] data;
    longint issue_edge;
    int status;
    int first_one;
    bit ordered;
    string line;

    note($sformatf("DROP_FLAGS bit %0d clear against its cause", flag_bit));
    line = "";
    for (int point = 0; point < CLEAR_SWEEP_POINTS; point++) begin
      issue_edge = phase_edge(close_beats(kind) + 64);
      fork
        access_at(issue_edge, 1'b1, DROP_FLAGS_ADDRESS, 32'd1 << flag_bit, status, data);
        close_symbol_at(kind, issue_edge + CLEAR_SWEEP_FIRST + point);
      join
      check_access_phase(issue_edge);
      if (status != XFER_OKAY) begin
        fail($sformatf("DROP_FLAGS clear ended %s", status_text(status)));
      end
      wait_clk(8);
      ahb_read(DROP_FLAGS_ADDRESS, data, "DROP_FLAGS");
      values[point] = int'(data[flag_bit]);
      line = {line, $sformatf(" %0d:%0d", CLEAR_SWEEP_FIRST + point, values[point])};
    end
    note($sformatf("DROP_FLAGS bit %0d after its clear, by close offset:%s", flag_bit, line));

    step = -1;
    first_one = -1;
    ordered = 1'b1;
    foreach (values[point]) begin
      if (values[point] == 1 && first_one < 0) begin
        first_one = point;
      end else if (values[point] == 0 && first_one >= 0) begin
        ordered = 1'b0;
      end
    end
    if (!ordered || first_one <= 0) begin
      fail($sformatf("DROP_FLAGS bit %0d after its clear has no single step from 0 to 1 inside offsets %0d to %0d:%s",
                     flag_bit, CLEAR_SWEEP_FIRST, CLEAR_SWEEP_FIRST + CLEAR_SWEEP_POINTS - 1, line));
    end else begin
      step = CLEAR_SWEEP_FIRST + first_one;
    end
  endtask

  // Require a counter swept across its clear to read 0 before the meeting and 1 from it on
  task automatic judge_clear_sweep(input string name, input int values [CLEAR_SWEEP_POINTS], input int flags_step,
                                   input string line);
    int first_one;
    bit ordered;
    first_one = -1;
    ordered = 1'b1;
    foreach (values[point]) begin
      if (values[point] != 0 && values[point] != 1) begin
        ordered = 1'b0;
      end else if (values[point] == 1 && first_one < 0) begin
        first_one = point;
      end else if (values[point] == 0 && first_one >= 0) begin
        ordered = 1'b0;
      end
    end
    if (!ordered) begin
      fail($sformatf("%s after a clear is not 0s then 1s over the offsets:%s", name, line));
    end else if (first_one <= 0) begin
      fail($sformatf("%s after a clear has no step from 0 to 1 inside offsets %0d to %0d:%s", name,
                     CLEAR_SWEEP_FIRST, CLEAR_SWEEP_FIRST + CLEAR_SWEEP_POINTS - 1, line));
    end else if (flags_step >= 0 && CLEAR_SWEEP_FIRST + first_one != flags_step) begin
      fail($sformatf("%s steps from 0 to 1 at offset %0d, DROP_FLAGS at %0d", name, CLEAR_SWEEP_FIRST + first_one,
                     flags_step));
    end
  endtask

  // ------------------------------------------------------------------
  // clear_at_limit: a DROP_COUNT clear swept across a drop at 65,535

  task automatic run_clear_at_limit();
    int values [CLEAR_SWEEP_POINTS];
    logic [31:0] data;
    longint issue_edge;
    int flags_step;
    int offset;
    int status;
    string line;

    start_core();
    send_symbol(CLOSE_ACCEPTED);
    sweep_flag_clear(CLOSE_EARLY_TLAST, 0, flags_step);

    note("DROP_COUNT clear against a drop at 65,535");
    line = "";
    for (int point = 0; point < CLEAR_SWEEP_POINTS; point++) begin
      offset = CLEAR_SWEEP_FIRST + point;

      // Fill the counter to 65,535 and clear the cause, which the drop must set again
      ahb_read(DROP_COUNT_ADDRESS, data, "DROP_COUNT");
      if (data < COUNT_LIMIT) begin
        send_short_symbols(COUNT_LIMIT - int'(data));
      end
      wait_clk(8);
      ahb_write(DROP_FLAGS_ADDRESS, 32'hFFFF_FFFF, "DROP_FLAGS");
      expect_counts(32'h0, COUNT_LIMIT, 1, $sformatf("before the clear at offset %0d", offset));

      issue_edge = phase_edge(64);
      fork
        access_at(issue_edge, 1'b1, DROP_COUNT_ADDRESS, point[0] ? 32'h0 : 32'hFFFF_FFFF, status, data);
        close_symbol_at(CLOSE_EARLY_TLAST, issue_edge + offset);
      join
      check_access_phase(issue_edge);
      if (status != XFER_OKAY) begin
        fail($sformatf("DROP_COUNT clear at 65,535 ended %s", status_text(status)));
      end
      wait_clk(8);
      ahb_read(DROP_COUNT_ADDRESS, data, "DROP_COUNT");
      values[point] = int'(data);
      line = {line, $sformatf(" %0d:%0d", offset, values[point])};
      if (data > 1) begin
        fail($sformatf("DROP_COUNT after a clear met by a drop at 65,535 at offset %0d reads %0d, 0 or 1 expected",
                       offset, data));
      end
      expect_read(DROP_FLAGS_ADDRESS, 32'h1, $sformatf("DROP_FLAGS after the clear at offset %0d", offset));
      expect_read(SYMBOL_COUNT_ADDRESS, 32'h1, $sformatf("SYMBOL_COUNT after the clear at offset %0d", offset));
    end
    note($sformatf("DROP_COUNT after a clear at 65,535, by close offset:%s", line));
    judge_clear_sweep("DROP_COUNT at 65,535", values, flags_step, line);
  endtask

  // ------------------------------------------------------------------
  // core_reset_clear: a core reset swept across a clear of each counter

  task automatic run_core_reset_clear();
    logic [12:0] addresses [2];
    logic [31:0] data;
    longint issue_edge;
    int write_clk;
    int status;
    int drops;
    int served;
    int refused;
    string name;
    string line;

    start_core();
    drops = 0;
    ahb_write(DROP_COUNT_ADDRESS, 32'h0, "DROP_COUNT");
    write_clk = int'(access_end_clk - access_start_clk);
    note($sformatf("a counter clear takes %0d clk cycles", write_clk));

    addresses = '{DROP_COUNT_ADDRESS, SYMBOL_COUNT_ADDRESS};
    foreach (addresses[a]) begin
      name = register_name(addresses[a]);
      note($sformatf("core reset across a %s clear", name));
      line = "";
      served = 0;
      refused = 0;
      for (int offset = 0; offset <= write_clk + 2; offset++) begin
        // Both counters and a cause hold events before the clear
        send_symbol(CLOSE_ACCEPTED);
        send_short_symbols(1 + offset % 3);
        drops += 1 + offset % 3;
        wait_symbols_out();
        wait_clk(8);
        expect_counts(32'h1, drops, 1, $sformatf("before the %s clear at offset %0d", name, offset));

        issue_edge = phase_edge(64);
        fork
          access_at(issue_edge, 1'b1, addresses[a], 32'hFFFF_FFFF, status, data);
          begin
            @(access_started);
            wait_clk(offset);
            pulse_core_reset();
          end
        join
        check_access_phase(issue_edge);
        if (status == XFER_OKAY) begin
          served++;
        end else begin
          refused++;
        end
        line = {line, $sformatf(" %0d:%s", offset, status_text(status))};

        // Both counters read 0 either way, and counting starts again from there
        wait_core_ready();
        expect_counts(32'h0, 0, 0, $sformatf("after a core reset at offset %0d into a %s clear", offset, name));
        send_flush();
        send_short_symbols(2);
        wait_clk(8);
        expect_counts(32'h1, 2, 0, $sformatf("after two drops that follow the core reset at offset %0d", offset));
        drops = 2;
      end
      note($sformatf("%s clear by core reset offset:%s", name, line));
      if (served == 0 || refused == 0) begin
        fail($sformatf("core resets across the %s clear: %0d served and %0d refused, both expected", name, served,
                       refused));
      end
    end
  endtask

  // ------------------------------------------------------------------
  // fabric_reset_clear: a fabric reset swept across a clear of each counter

  task automatic run_fabric_reset_clear();
    logic [12:0] addresses [2];
    logic [31:0] data;
    logic [31:0] cleared;
    longint issue_edge;
    int write_hclk;
    int status;
    int counts [2];
    int done;
    int left;
    string name;
    string line;

    start_core();
    send_symbol(CLOSE_ACCEPTED);
    ahb_write(SYMBOL_COUNT_ADDRESS, 32'h0, "SYMBOL_COUNT");
    write_hclk = int'(access_end_hclk - access_start_hclk);
    note($sformatf("a counter clear takes %0d hclk cycles", write_hclk));

    addresses = '{DROP_COUNT_ADDRESS, SYMBOL_COUNT_ADDRESS};
    foreach (addresses[a]) begin
      name = register_name(addresses[a]);
      note($sformatf("fabric reset across a %s clear", name));
      line = "";
      done = 0;
      left = 0;
      for (int offset = 0; offset <= write_hclk + 1; offset++) begin
        // Give both counters events, so that the clear and any change by the reset show
        send_symbol(CLOSE_ACCEPTED);
        send_short_symbols(1 + offset % 3);
        wait_symbols_out();
        wait_clk(8);
        ahb_read(DROP_COUNT_ADDRESS, data, "DROP_COUNT");
        counts[0] = int'(data);
        ahb_read(SYMBOL_COUNT_ADDRESS, data, "SYMBOL_COUNT");
        counts[1] = int'(data);
        expect_read(DROP_FLAGS_ADDRESS, 32'h1, $sformatf("DROP_FLAGS before the %s clear at offset %0d", name,
                                                          offset));

        issue_edge = phase_edge(64);
        fork
          access_at(issue_edge, 1'b1, addresses[a], 32'hFFFF_FFFF, status, data);
          begin
            @(access_started);
            wait_hclk(offset);
            pulse_fabric_reset();
          end
        join
        check_access_phase(issue_edge);
        wait_core_ready();

        // The cleared counter reads 0 or its count, and nothing else changes
        ahb_read(addresses[a], cleared, name);
        if (cleared == 0) begin
          done++;
        end else if (cleared == 32'(counts[a])) begin
          left++;
        end else begin
          fail($sformatf("%s reads %0d after a fabric reset at offset %0d into its clear, 0 or %0d expected", name,
                         cleared, offset, counts[a]));
        end
        expect_read(addresses[1 - a], 32'(counts[1 - a]),
                    $sformatf("%s after a fabric reset at offset %0d into a %s clear", register_name(addresses[1 - a]),
                              offset, name));
        expect_read(DROP_FLAGS_ADDRESS, 32'h1,
                    $sformatf("DROP_FLAGS after a fabric reset at offset %0d into a %s clear", offset, name));
        line = {line, $sformatf(" %0d:%s/%s", offset, status_text(status), (cleared == 0) ? "done" : "not done")};
      end
      note($sformatf("%s clear by fabric reset offset:%s", name, line));
      if (done == 0 || left == 0) begin
        fail($sformatf("fabric resets across the %s clear: %0d done and %0d not done, both expected", name, done,
                       left));
      end
    end
  endtask

  // ------------------------------------------------------------------
  // fabric_release: core accesses at the third to fifth hclk edge after hresetn rises

  task automatic run_fabric_release();
    logic [12:0] addresses [3];
    logic writes [3];
    logic [31:0] data;
    logic [31:0] count;
    int status;
    bit served;
    string what;

    start_core();
    addresses = '{DROP_COUNT_ADDRESS, DROP_COUNT_ADDRESS, CORE_STATUS_ADDRESS};
    writes = '{1'b0, 1'b1, 1'b0};
    for (int edge_number = 3; edge_number <= 5; edge_number++) begin
      foreach (addresses[k]) begin
        what = $sformatf("%s %s with its address phase at hclk edge %0d after hresetn rises",
                         register_name(addresses[k]), writes[k] ? "clear" : "read", edge_number);

        // Hold drops in the counter and let the core settle before the reset
        ahb_read(DROP_COUNT_ADDRESS, count, "DROP_COUNT");
        if (count == 0) begin
          send_short_symbols(3);
          wait_clk(8);
          count = 32'd3;
        end
        wait_core_ready();

        // Raise hresetn at a drive point, and drive the address phase just before the chosen edge
        @(hclk_drive);
        pulse_fabric_reset();
        wait_hclk(edge_number - 1);
        ahb_access(writes[k], addresses[k], 32'hFFFF_FFFF, 1'b1, status, data);

        // Core registers are served from the fifth edge. CORE_STATUS shows the core active one edge earlier,
        // because its data phase follows the edge at which the slave refuses a core access.
        served = (edge_number >= 5);
        if (addresses[k] == CORE_STATUS_ADDRESS) begin
          if (status != XFER_OKAY || data[0] !== (edge_number >= 4)) begin
            fail($sformatf("%s: %s with bit 0 %0d, OKAY with bit 0 %0d expected", what, status_text(status), data[0],
                           edge_number >= 4));
          end
        end else if (status != (served ? XFER_OKAY : XFER_ERROR)) begin
          fail($sformatf("%s ended %s, %s expected", what, status_text(status), served ? "OKAY" : "ERROR"));
        end else if (!writes[k] && served && data !== count) begin
          fail($sformatf("%s gave %0d, %0d expected", what, data, count));
        end
        wait_core_ready();
        expect_read(DROP_COUNT_ADDRESS, (writes[k] && served) ? 32'h0 : count, {"DROP_COUNT after the ", what});
        note($sformatf("%s: %s", what, status_text(status)));
      end
    end
  endtask

  // ------------------------------------------------------------------
  // symbol_wrap: a SYMBOL_COUNT clear in the cycle of the accepted symbol that wraps it

  task automatic run_symbol_wrap();
    int values [CLEAR_SWEEP_POINTS];
    logic [31:0] data;
    longint issue_edge;
    int flags_step;
    int status;
    string line;

    start_core();

    // A missing tlast closes on the same beat that closes an accepted symbol, so its cause marks the meeting
    sweep_flag_clear(CLOSE_NO_TLAST, 1, flags_step);
    if (flags_step < 0) begin
      finish_run();
    end
    ahb_write(DROP_FLAGS_ADDRESS, 32'hFFFF_FFFF, "DROP_FLAGS");
    ahb_write(DROP_COUNT_ADDRESS, 32'h0, "DROP_COUNT");

    note("SYMBOL_COUNT clear against an accepted symbol");
    line = "";
    for (int point = 0; point < CLEAR_SWEEP_POINTS; point++) begin
      issue_edge = phase_edge(close_beats(CLOSE_ACCEPTED) + 64);
      fork
        access_at(issue_edge, 1'b1, SYMBOL_COUNT_ADDRESS, 32'hFFFF_FFFF, status, data);
        close_symbol_at(CLOSE_ACCEPTED, issue_edge + CLEAR_SWEEP_FIRST + point);
      join
      check_access_phase(issue_edge);
      wait_clk(8);
      ahb_read(SYMBOL_COUNT_ADDRESS, data, "SYMBOL_COUNT");
      values[point] = int'(data);
      line = {line, $sformatf(" %0d:%0d", CLEAR_SWEEP_FIRST + point, values[point])};
    end
    note($sformatf("SYMBOL_COUNT after a clear, by close offset:%s", line));
    judge_clear_sweep("SYMBOL_COUNT", values, flags_step, line);

    // Count to 65,535 at the full input rate
    ahb_write(SYMBOL_COUNT_ADDRESS, 32'h0, "SYMBOL_COUNT");
    note($sformatf("sending %0d symbols", COUNT_LIMIT));
    send_symbols(COUNT_LIMIT);
    wait_clk(8);
    expect_counts(32'h0, 0, COUNT_LIMIT, "after 65,535 symbols");

    // Close the symbol that wraps the counter in the clear's cycle
    note($sformatf("SYMBOL_COUNT clear with the wrapping symbol at offset %0d", flags_step));
    issue_edge = phase_edge(close_beats(CLOSE_ACCEPTED) + 64);
    fork
      access_at(issue_edge, 1'b1, SYMBOL_COUNT_ADDRESS, 32'hFFFF_FFFF, status, data);
      close_symbol_at(CLOSE_ACCEPTED, issue_edge + flags_step);
    join
    check_access_phase(issue_edge);
    wait_clk(8);
    expect_counts(32'h0, 0, 1, "after a clear in the cycle of the symbol that wraps it");
    wait_symbols_out();
  endtask

  // ------------------------------------------------------------------
  // Run selection

  initial begin : main
    real watchdog_ns;
    void'($value$plusargs("case=%s", case_name));
    note($sformatf("start, clk period %.3f ns, hclk period %.3f ns", clk_period_ns, HCLK_PERIOD_NS));
    case (case_name)
      "clear_at_limit": watchdog_ns = 1000000.0;
      "core_reset_clear", "fabric_reset_clear", "fabric_release": watchdog_ns = 600000.0;
      "symbol_wrap": watchdog_ns = 250000000.0;
      default: begin
        fail($sformatf("unknown case %s", case_name));
        finish_run();
      end
    endcase
    load_case();
    phase_period = clock_phase_period();
    fork
      begin
        #(watchdog_ns);
        fail("watchdog expired");
      end
      case (case_name)
        "clear_at_limit": run_clear_at_limit();
        "core_reset_clear": run_core_reset_clear();
        "fabric_reset_clear": run_fabric_reset_clear();
        "fabric_release": run_fabric_release();
        default: run_symbol_wrap();
      endcase
    join_any
    finish_run();
  end

endmodule

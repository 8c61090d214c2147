// Sawatch-PNC gap limit testbench
`timescale 1ns / 1ps

module pnc_tb_gap_limit;

  import pnc_pkg::*;

  // Case files
  localparam string CASE_FOLDER = "tests/cases/gap_limit_1200/";
  localparam int MAX_LINES = 32768;
  localparam int MAX_SYMBOLS = 16;

  // Clock placement, as in the main testbench
  localparam real HCLK_PERIOD_NS = 2.5;
  localparam real CLK_FIRST_EDGE_NS = 0.5;
  localparam real HCLK_FIRST_EDGE_NS = 1.3137;
  localparam real CLK_DRIVE_NS = 0.1;
  localparam real CLK_SAMPLE_NS = 0.1;
  localparam real HCLK_DRIVE_NS = 0.2;
  localparam real HCLK_SAMPLE_NS = 0.2;
  localparam real WATCHDOG_NS = 300000.0;

  // Register map
  localparam logic [12:0] SLOPE_SHIFT_ADDRESS = 13'h0004;
  localparam logic [12:0] GAP_LIMIT_ADDRESS = 13'h0008;
  localparam logic [12:0] CORE_STATUS_ADDRESS = 13'h000C;
  localparam logic [12:0] DROP_COUNT_ADDRESS = 13'h0014;
  localparam logic [12:0] SYMBOL_COUNT_ADDRESS = 13'h0018;
  localparam logic [12:0] TABLE_ADDRESS = 13'h1000;
  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [2:0] HSIZE_WORD = 3'd2;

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
  int error_total = 0;
  real clk_period_ns = 0.833;
  longint clk_cycle = 0;
  event clk_drive;
  event clk_sample;
  event hclk_drive;
  event hclk_sample;
  logic hclk_strobe = 1'b0;
  int ahb_violations;

  // Case contents
  logic [95:0] beats [MAX_LINES];
  logic [79:0] expected [MAX_LINES];
  logic [79:0] zero_slope [MAX_LINES];
  logic [127:0] table_entries [256];
  logic [31:0] config_values [2];
  logic [31:0] case_counts [5];
  logic [15:0] slopes [MAX_SYMBOLS * USERS];
  int beat_lines = 0;
  int expect_lines = 0;
  int symbols = 0;
  bit symbol_ptrs [MAX_SYMBOLS];
  longint symbol_cycles [MAX_SYMBOLS];

  // Stream records
  longint tlast_edges [$];
  int output_index = 0;
  int output_symbol = 0;
  int kept_mismatches [USERS];
  int zero_mismatches [USERS];
  int outcome_differences [USERS];
  string first_mismatch [USERS];
  bit checking = 1'b0;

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
    $display("[gap_limit] %12.3f ns  %s", $realtime, message);
  endtask

  task automatic fail(input string message);
    error_total++;
    $error("%s", message);
  endtask

  task automatic finish_run();
    note($sformatf("%0d of %0d output beats checked, %0d errors, %0d AHB response errors", output_index,
                   expect_lines, error_total, ahb_violations));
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
      clk_period_ns = 0.833;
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
    longint hclk_cycle;
    hclk_cycle = 0;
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

  initial begin : watchdog
    #(WATCHDOG_NS);
    fail("watchdog expired");
    finish_run();
  end

  // ------------------------------------------------------------------
  // Case files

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

  task automatic check_file(input string name, input int lines_wanted);
    int lines;
    lines = count_lines({CASE_FOLDER, name});
    if (lines != lines_wanted) begin
      fail($sformatf("case file %s%s has %0d lines, %0d expected", CASE_FOLDER, name, lines, lines_wanted));
      finish_run();
    end
  endtask

  task automatic load_case();
    longint cycle;
    int symbol;
    note($sformatf("loading %s", CASE_FOLDER));
    check_file("counts.hex", 5);
    $readmemh({CASE_FOLDER, "counts.hex"}, case_counts);
    beat_lines = int'(case_counts[0]);
    expect_lines = int'(case_counts[1]);
    symbols = int'(case_counts[4]);
    if (beat_lines > MAX_LINES || expect_lines > MAX_LINES || symbols > MAX_SYMBOLS ||
        expect_lines != symbols * BEATS_PER_SYMBOL) begin
      fail("case is larger than the bench holds, or its counts disagree");
      finish_run();
    end
    check_file("beats.hex", beat_lines);
    check_file("expect.hex", expect_lines);
    check_file("expect_zero_slope.hex", expect_lines);
    check_file("table.hex", 256);
    check_file("config.hex", 2);
    check_file("slopes.hex", symbols * USERS);
    $readmemh({CASE_FOLDER, "beats.hex"}, beats);
    $readmemh({CASE_FOLDER, "expect.hex"}, expected);
    $readmemh({CASE_FOLDER, "expect_zero_slope.hex"}, zero_slope);
    $readmemh({CASE_FOLDER, "table.hex"}, table_entries);
    $readmemh({CASE_FOLDER, "config.hex"}, config_values);
    $readmemh({CASE_FOLDER, "slopes.hex"}, slopes);

    // Find each symbol's PT-RS and the cycle of its last beat
    cycle = -1;
    for (int s = 0; s < symbols; s++) begin
      symbol_ptrs[s] = 1'b0;
    end
    symbol = 0;
    for (int i = 0; i < beat_lines; i++) begin
      cycle += 1 + longint'(beats[i][95:80]);
      if (i == 0) begin
        continue;
      end
      if (beats[i][55] || beats[i][65]) begin
        symbol_ptrs[symbol] = 1'b1;
      end
      if (beats[i][68]) begin
        symbol_cycles[symbol] = cycle;
        symbol++;
      end
    end
    note($sformatf("%0d beats, %0d symbols, %0d output beats, case made for SLOPE_SHIFT %0d and GAP_LIMIT %0d",
                   beat_lines, symbols, expect_lines, config_values[0], config_values[1]));
  endtask

  // ------------------------------------------------------------------
  // AHB-Lite master, one transfer at a time

  task automatic ahb_transfer(input logic write, input logic [12:0] address, input logic [31:0] data_out,
                              output logic [31:0] data_in, output bit okay);
    @(hclk_drive);
    ahb_hsel = 1'b1;
    ahb_htrans = HTRANS_NONSEQ;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = HSIZE_WORD;
    do begin
      @(hclk_sample);
    end while (ahb_hreadyout !== 1'b1);

    // Data phase, with wait states while the core is reached
    @(hclk_drive);
    ahb_hsel = 1'b0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwrite = 1'b0;
    ahb_hwdata = write ? data_out : '0;
    do begin
      @(hclk_sample);
    end while (ahb_hreadyout !== 1'b1);
    data_in = ahb_hrdata;
    okay = (ahb_hresp === 1'b0);
  endtask

  task automatic ahb_write(input logic [12:0] address, input logic [31:0] value);
    logic [31:0] unused;
    bit okay;
    ahb_transfer(1'b1, address, value, unused, okay);
    if (!okay) begin
      fail($sformatf("write at 0x%04h ended ERROR", address));
    end
  endtask

  task automatic ahb_read(input logic [12:0] address, output logic [31:0] value);
    bit okay;
    ahb_transfer(1'b0, address, '0, value, okay);
    if (!okay) begin
      fail($sformatf("read at 0x%04h ended ERROR", address));
    end
  endtask

  // Wait until the fabric side sees the core active, and with no push pending unless told otherwise
  task automatic wait_core_ready(input bit allow_pending);
    logic [31:0] status;
    for (int poll = 0; poll < 2000; poll++) begin
      ahb_read(CORE_STATUS_ADDRESS, status);
      if (status[0] && (allow_pending || !status[1])) begin
        return;
      end
    end
    fail($sformatf("CORE_STATUS never showed the core active and configured (last 0x%08h)", status));
    finish_run();
  endtask

  task automatic load_table();
    logic [31:0] word;
    note("loading the coefficient table");
    for (int e = 0; e < 256; e++) begin
      for (int j = 0; j < 4; j++) begin
        ahb_write(TABLE_ADDRESS + 13'(16 * e + 4 * j), table_entries[e][32*j+:32]);
      end
    end

    // Read back entry 0
    for (int j = 0; j < 4; j++) begin
      ahb_read(TABLE_ADDRESS + 13'(4 * j), word);
      if (word !== table_entries[0][32*j+:32]) begin
        fail($sformatf("table entry 0 word %0d reads 0x%08h, 0x%08h expected", j, word, table_entries[0][32*j+:32]));
      end
    end
  endtask

  // Read the configuration, which this bench never writes
  task automatic check_reset_configuration();
    logic [31:0] shift;
    logic [31:0] limit;
    ahb_read(SLOPE_SHIFT_ADDRESS, shift);
    ahb_read(GAP_LIMIT_ADDRESS, limit);
    note($sformatf("SLOPE_SHIFT reads %0d and GAP_LIMIT %0d, their reset values, left unwritten", shift, limit));
    if (shift !== 32'(SLOPE_SHIFT_RESET) || limit !== 32'(GAP_LIMIT_RESET)) begin
      fail($sformatf("SLOPE_SHIFT %0d and GAP_LIMIT %0d after reset, %0d and %0d expected", shift, limit,
                     SLOPE_SHIFT_RESET, GAP_LIMIT_RESET));
    end

    // A different limit shows up below as a slope the case does not expect
    if (limit !== config_values[1]) begin
      note($sformatf("GAP_LIMIT resets to %0d here, while the case was made for %0d", limit, config_values[1]));
    end
  endtask

  // ------------------------------------------------------------------
  // Detector stream

  // Present each beat after its idle cycles; every beat must be taken at once, or the symbol spacing changes
  task automatic send_case();
    int idle;
    int s;
    s = 0;
    note("sending the case");
    for (int i = 0; i < beat_lines; i++) begin
      idle = int'(beats[i][95:80]);
      for (int k = 0; k < idle; k++) begin
        @(clk_drive);
        s_axis_tvalid = 1'b0;
      end
      @(clk_drive);
      s_axis_tvalid = 1'b1;
      s_axis_tdata = beats[i][47:0];
      s_axis_tuser = beats[i][67:48];
      s_axis_tlast = beats[i][68];
      @(clk_sample);
      if (s_axis_tready !== 1'b1) begin
        fail($sformatf("s_axis_tready low while case beat %0d is presented", i));
        finish_run();
      end

      // Record the acceptance edge of each symbol's last beat
      if (beats[i][68] && i > 0) begin
        tlast_edges.push_back(clk_cycle + 1);
        note($sformatf("symbol %0d (index %0d%s) accepted", s, beats[i][54:51],
                       symbol_ptrs[s] ? ", PT-RS" : ""));
        s++;
      end
    end
    @(clk_drive);
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
  endtask

  // Check that the last beats lie as far apart as in the case, which sets the gaps that the histories see
  task automatic check_spacing();
    longint gap;
    int previous_ptrs;
    previous_ptrs = -1;
    for (int s = 0; s < symbols; s++) begin
      if (s > 0) begin
        gap = tlast_edges[s] - tlast_edges[s - 1];
        if (gap != symbol_cycles[s] - symbol_cycles[s - 1]) begin
          fail($sformatf("symbols %0d and %0d accepted %0d cycles apart, %0d in the case", s - 1, s, gap,
                         symbol_cycles[s] - symbol_cycles[s - 1]));
        end
      end
      if (symbol_ptrs[s]) begin
        if (previous_ptrs >= 0) begin
          note($sformatf("PT-RS symbols %0d and %0d accepted %0d cycles apart", previous_ptrs, s,
                         tlast_edges[s] - tlast_edges[previous_ptrs]));
        end
        previous_ptrs = s;
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Demapper stream

  function automatic string re_text(input logic [23:0] re);
    return $sformatf("(%0d, %0d)", $signed(re[11:0]), $signed(re[23:12]));
  endfunction

  function automatic string slope_list(input int symbol, input string users);
    string text;
    text = "";
    for (int u = 0; u < USERS; u++) begin
      if (users.len() == 0 || users.substr(u, u) == "1") begin
        text = {text, $sformatf(" %0d", $signed(slopes[symbol * USERS + u]))};
      end
    end
    return text;
  endfunction

  // Judge each user of a symbol by its whole output
  task automatic judge_symbol();
    string kept_users;
    string lost_users;
    string lost_marks;
    int kept;
    kept_users = "";
    lost_users = "";
    lost_marks = "";
    kept = 0;
    for (int u = 0; u < USERS; u++) begin
      lost_marks = {lost_marks, "0"};
      if (kept_mismatches[u] == 0) begin
        kept++;
      end else if (zero_mismatches[u] == 0 && outcome_differences[u] > 0) begin
        lost_users = {lost_users, $sformatf(" %0d", u)};
        lost_marks.putc(u, "1");
      end else begin
        fail($sformatf("symbol %0d user %0d: %0d REs differ from the expected output, first %s",
                       output_symbol, u, kept_mismatches[u], first_mismatch[u]));
      end
      kept_mismatches[u] = 0;
      zero_mismatches[u] = 0;
      outcome_differences[u] = 0;
    end
    if (lost_users.len() > 0) begin
      fail($sformatf("symbol %0d %s: lost slope for users%s, whose output is what slope zero gives (expected slopes%s)",
                     output_symbol, symbol_text(output_symbol), lost_users, slope_list(output_symbol, lost_marks)));
    end
    note($sformatf("symbol %0d %s: %0d of %0d users as expected, slopes%s", output_symbol,
                   symbol_text(output_symbol), kept, USERS, slope_list(output_symbol, "")));
  endtask

  // Name a symbol's PT-RS and its distance from the PT-RS symbol before it
  function automatic string symbol_text(input int symbol);
    string text;
    text = symbol_ptrs[symbol] ? "PT-RS, " : "";
    for (int s = symbol - 1; s >= 0; s--) begin
      if (symbol_ptrs[s] && symbol < tlast_edges.size()) begin
        return $sformatf("(%s%0d cycles after PT-RS symbol %0d)", text, tlast_edges[symbol] - tlast_edges[s], s);
      end
    end
    return symbol_ptrs[symbol] ? "(PT-RS)" : "(no PT-RS before it)";
  endfunction

  initial begin : stream_monitor
    logic [65:0] beat;
    logic [79:0] want;
    logic [79:0] zero;
    int user;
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
      if (output_index >= expect_lines) begin
        fail($sformatf("output beat beyond the %0d expected", expect_lines));
        continue;
      end
      want = expected[output_index];
      zero = zero_slope[output_index];

      // Tags must match, and each RE either outcome
      if (beat[65:48] !== want[65:48]) begin
        fail($sformatf("output beat %0d tags 0x%05h, 0x%05h expected", output_index, beat[65:48], want[65:48]));
      end
      for (int slot = 0; slot < 2; slot++) begin
        user = 2 * int'(want[59:58]) + slot;
        if (beat[24*slot+:24] !== want[24*slot+:24]) begin
          if (kept_mismatches[user] == 0) begin
            first_mismatch[user] = $sformatf("at k=%0d: %s, %s expected", want[57:48], re_text(beat[24*slot+:24]),
                                             re_text(want[24*slot+:24]));
          end
          kept_mismatches[user]++;
        end
        if (beat[24*slot+:24] !== zero[24*slot+:24]) begin
          zero_mismatches[user]++;
        end
        if (want[24*slot+:24] !== zero[24*slot+:24]) begin
          outcome_differences[user]++;
        end
      end
      output_index++;
      if (want[65]) begin
        judge_symbol();
        output_symbol++;
      end
    end
  end

  task automatic wait_outputs_done();
    int waited;
    waited = 0;
    while (output_index < expect_lines) begin
      @(clk_sample);
      waited++;
      if (waited > 2 * BEATS_PER_SYMBOL) begin
        fail($sformatf("output stopped after %0d of %0d beats", output_index, expect_lines));
        finish_run();
      end
    end

    // Watch for beats after the last expected one
    repeat (64) @(clk_drive);
  endtask

  // ------------------------------------------------------------------
  // Run

  initial begin : main
    logic [31:0] count;
    note($sformatf("start, clk period %.3f ns, hclk period %.3f ns", clk_period_ns, HCLK_PERIOD_NS));
    load_case();

    // Reset both domains and load the table
    note("power-up reset");
    fork
      begin
        repeat (24) @(clk_drive);
        rst_n = 1'b1;
      end
      begin
        repeat (8) @(hclk_drive);
        hresetn = 1'b1;
      end
    join
    wait_core_ready(1'b1);
    load_table();
    check_reset_configuration();
    wait_core_ready(1'b0);

    // Send the symbols and check every output beat
    checking = 1'b1;
    send_case();
    note("last beat accepted, waiting for the output");
    wait_outputs_done();
    check_spacing();

    // Check the counters
    ahb_read(SYMBOL_COUNT_ADDRESS, count);
    if (count !== case_counts[4]) begin
      fail($sformatf("SYMBOL_COUNT reads %0d, %0d expected", count, case_counts[4]));
    end
    ahb_read(DROP_COUNT_ADDRESS, count);
    if (count !== case_counts[3]) begin
      fail($sformatf("DROP_COUNT reads %0d, %0d expected", count, case_counts[3]));
    end
    finish_run();
  end

endmodule

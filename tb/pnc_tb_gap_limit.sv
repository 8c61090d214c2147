// Sawatch-PNC gap limit testbench
`timescale 1ns / 1ps

module pnc_tb_gap_limit;

  import pnc_pkg::*;

  // Case files, gap_limit_1200 unless +case names another
  string case_folder = "tests/cases/gap_limit_1200/";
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
  localparam int FABRIC_RESET_CYCLES = 4;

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

  // Case contents, with up to two other outcomes that a wrong history gives
  localparam int OUTCOMES = 2;
  logic [95:0] beats [MAX_LINES];
  logic [79:0] expected [MAX_LINES];
  logic [79:0] other_outputs [OUTCOMES][MAX_LINES];
  bit other_loaded [OUTCOMES];
  string other_fault [OUTCOMES];
  string other_cause [OUTCOMES];
  logic [31:0] fabric_reset_values [2];
  bit fabric_reset_planned = 1'b0;
  int beats_sent = 0;
  logic [127:0] table_entries [256];
  logic [31:0] config_values [2];
  logic [31:0] case_counts [5];
  logic [15:0] slopes [MAX_SYMBOLS * USERS];
  int beat_lines = 0;
  int expect_lines = 0;
  int symbols = 0;
  bit symbol_ptrs [MAX_SYMBOLS];
  bit user_ptrs [MAX_SYMBOLS][USERS];
  int symbol_indices [MAX_SYMBOLS];
  int symbol_first_lines [MAX_SYMBOLS];
  longint symbol_cycles [MAX_SYMBOLS];

  // Stream records
  longint tlast_edges [$];
  int output_index = 0;
  int output_symbol = 0;
  int kept_mismatches [USERS];
  int other_mismatches [OUTCOMES][USERS];
  int other_differences [OUTCOMES][USERS];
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
    lines = count_lines({case_folder, name});
    if (lines != lines_wanted) begin
      fail($sformatf("case file %s%s has %0d lines, %0d expected", case_folder, name, lines, lines_wanted));
      finish_run();
    end
  endtask

  task automatic load_case();
    longint cycle;
    int symbol;
    note($sformatf("loading %s", case_folder));
    check_file("counts.hex", 5);
    $readmemh({case_folder, "counts.hex"}, case_counts);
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
    check_file("table.hex", 256);
    check_file("config.hex", 2);
    check_file("slopes.hex", symbols * USERS);
    $readmemh({case_folder, "beats.hex"}, beats);
    $readmemh({case_folder, "expect.hex"}, expected);
    load_other_outcome(0, "expect_zero_slope.hex", "lost slope", "what slope zero gives");
    load_other_outcome(0, "expect_expired.hex", "history expired", "what an expired history gives");
    load_other_outcome(1, "expect_kept.hex", "history kept past the limit", "what a current history gives");
    if (!other_loaded[0]) begin
      fail("case has no output of an expired history to tell a lost slope or phase by");
      finish_run();
    end

    // Plan the fabric reset that the case asks for
    if (count_lines({case_folder, "fabric_reset.hex"}) >= 0) begin
      check_file("fabric_reset.hex", 2);
      $readmemh({case_folder, "fabric_reset.hex"}, fabric_reset_values);
      fabric_reset_planned = 1'b1;
    end
    $readmemh({case_folder, "table.hex"}, table_entries);
    $readmemh({case_folder, "config.hex"}, config_values);
    $readmemh({case_folder, "slopes.hex"}, slopes);

    // Find each symbol's first line, index, PT-RS by user and the cycle of its last beat
    cycle = -1;
    for (int s = 0; s < symbols; s++) begin
      symbol_ptrs[s] = 1'b0;
      for (int u = 0; u < USERS; u++) begin
        user_ptrs[s][u] = 1'b0;
      end
    end
    symbol = 0;
    symbol_first_lines[0] = 1;
    for (int i = 0; i < beat_lines; i++) begin
      cycle += 1 + longint'(beats[i][95:80]);
      if (i == 0) begin
        continue;
      end
      symbol_indices[symbol] = int'(beats[i][54:51]);
      for (int slot = 0; slot < 2; slot++) begin
        if (beats[i][55 + 10 * slot]) begin
          symbol_ptrs[symbol] = 1'b1;
          user_ptrs[symbol][2 * ((i - symbol_first_lines[symbol]) % 4) + slot] = 1'b1;
        end
      end
      if (beats[i][68]) begin
        symbol_cycles[symbol] = cycle;
        symbol++;
        if (symbol < MAX_SYMBOLS) begin
          symbol_first_lines[symbol] = i + 1;
        end
      end
    end
    note($sformatf("%0d beats, %0d symbols, %0d output beats, case made for SLOPE_SHIFT %0d and GAP_LIMIT %0d",
                   beat_lines, symbols, expect_lines, config_values[0], config_values[1]));
  endtask

  // Read an optional file of other outputs into a slot, with the fault that it stands for
  task automatic load_other_outcome(input int slot, input string name, input string fault, input string cause);
    if (count_lines({case_folder, name}) < 0) begin
      return;
    end
    check_file(name, expect_lines);
    $readmemh({case_folder, name}, other_outputs[slot]);
    other_loaded[slot] = 1'b1;
    other_fault[slot] = fault;
    other_cause[slot] = cause;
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

  // Read the configuration at its reset values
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

  // Write GAP_LIMIT before the traffic, as the case asks, and wait for its push
  task automatic write_gap_limit();
    logic [31:0] limit;
    note($sformatf("writing GAP_LIMIT %0d before the traffic", fabric_reset_values[0]));
    ahb_write(GAP_LIMIT_ADDRESS, fabric_reset_values[0]);
    ahb_read(GAP_LIMIT_ADDRESS, limit);
    if (limit !== fabric_reset_values[0]) begin
      fail($sformatf("GAP_LIMIT reads %0d after the write of %0d", limit, fabric_reset_values[0]));
    end
    wait_core_ready(1'b0);
  endtask

  // Reset the fabric at the case's beat line with the bus idle, then read the configuration in the first
  // transfer that the slave serves and wait for the push of the reset values
  task automatic fabric_reset_in_traffic();
    logic [31:0] shift;
    logic [31:0] limit;
    int symbol;
    int pushed_beats;
    wait (beats_sent >= int'(fabric_reset_values[1]));
    @(hclk_drive);
    hresetn = 1'b0;
    note($sformatf("fabric reset asserted at case beat %0d", beats_sent));
    repeat (FABRIC_RESET_CYCLES) @(hclk_drive);
    hresetn = 1'b1;
    @(hclk_drive);
    ahb_read(GAP_LIMIT_ADDRESS, limit);
    ahb_read(SLOPE_SHIFT_ADDRESS, shift);
    note($sformatf("after the fabric reset GAP_LIMIT reads %0d and SLOPE_SHIFT %0d", limit, shift));
    if (limit !== config_values[1] || shift !== config_values[0]) begin
      fail($sformatf("GAP_LIMIT %0d and SLOPE_SHIFT %0d after the fabric reset, the case's %0d and %0d expected",
                     limit, shift, config_values[1], config_values[0]));
    end

    // The case expects the pushed values from the next symbol on
    wait_core_ready(1'b0);
    pushed_beats = beats_sent;
    symbol = 0;
    while (symbol + 1 < symbols && symbol_first_lines[symbol + 1] <= int'(fabric_reset_values[1])) begin
      symbol++;
    end
    note($sformatf("configuration pushed after case beat %0d", pushed_beats));
    if (symbol + 1 < symbols && pushed_beats >= symbol_first_lines[symbol + 1]) begin
      fail($sformatf("configuration pushed after case beat %0d, which is not before symbol %0d at beat %0d",
                     pushed_beats, symbol + 1, symbol_first_lines[symbol + 1]));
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
      beats_sent = i + 1;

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

  // Judge each user of a symbol by its whole output, and name a wrong outcome once for the users it shares
  task automatic judge_symbol();
    int outcome [USERS];
    bit named [USERS];
    string users;
    string marks;
    int kept;
    kept = 0;
    for (int u = 0; u < USERS; u++) begin
      named[u] = 1'b0;
      outcome[u] = -1;
      if (kept_mismatches[u] == 0) begin
        kept++;
        named[u] = 1'b1;
      end
      for (int slot = 0; slot < OUTCOMES && !named[u]; slot++) begin
        if (other_loaded[slot] && other_mismatches[slot][u] == 0 && other_differences[slot][u] > 0) begin
          outcome[u] = slot;
        end
      end
      if (!named[u] && outcome[u] < 0) begin
        fail($sformatf("symbol %0d user %0d %s: %0d REs differ from the expected output, first %s",
                       output_symbol, u, user_text(output_symbol, u), kept_mismatches[u], first_mismatch[u]));
        named[u] = 1'b1;
      end
    end
    for (int u = 0; u < USERS; u++) begin
      if (named[u]) begin
        continue;
      end
      users = "";
      marks = "";
      for (int v = 0; v < USERS; v++) begin
        marks = {marks, "0"};
      end
      for (int v = u; v < USERS; v++) begin
        if (!named[v] && outcome[v] == outcome[u] && user_text(output_symbol, v) == user_text(output_symbol, u)) begin
          users = {users, $sformatf(" %0d", v)};
          marks.putc(v, "1");
          named[v] = 1'b1;
        end
      end
      fail($sformatf("symbol %0d %s: %s for users%s, whose output is %s (expected slopes%s)", output_symbol,
                     user_text(output_symbol, u), other_fault[outcome[u]], users, other_cause[outcome[u]],
                     slope_list(output_symbol, marks)));
    end
    for (int u = 0; u < USERS; u++) begin
      kept_mismatches[u] = 0;
      for (int slot = 0; slot < OUTCOMES; slot++) begin
        other_mismatches[slot][u] = 0;
        other_differences[slot][u] = 0;
      end
    end
    note($sformatf("symbol %0d (index %0d) %s: %0d of %0d users as expected, slopes%s", output_symbol,
                   symbol_indices[output_symbol], user_text(output_symbol, 0), kept, USERS,
                   slope_list(output_symbol, "")));
  endtask

  // Name a user's PT-RS in a symbol and its distance from that user's PT-RS symbol before it
  function automatic string user_text(input int symbol, input int user);
    string text;
    text = user_ptrs[symbol][user] ? "PT-RS, " : "";
    for (int s = symbol - 1; s >= 0; s--) begin
      if (user_ptrs[s][user] && symbol < tlast_edges.size()) begin
        return $sformatf("(%s%0d cycles after PT-RS symbol %0d)", text, tlast_edges[symbol] - tlast_edges[s], s);
      end
    end
    return user_ptrs[symbol][user] ? "(PT-RS)" : "(no PT-RS before it)";
  endfunction

  initial begin : stream_monitor
    logic [65:0] beat;
    logic [79:0] want;
    logic [79:0] other;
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

      // Tags must match, and each RE the expected outcome or another one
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
        for (int outcome = 0; outcome < OUTCOMES; outcome++) begin
          other = other_outputs[outcome][output_index];
          if (beat[24*slot+:24] !== other[24*slot+:24]) begin
            other_mismatches[outcome][user]++;
          end
          if (want[24*slot+:24] !== other[24*slot+:24]) begin
            other_differences[outcome][user]++;
          end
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
    string case_name;
    if ($value$plusargs("case=%s", case_name)) begin
      case_folder = {"tests/cases/", case_name, "/"};
    end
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
    if (fabric_reset_planned) begin
      write_gap_limit();
    end

    // Send the symbols and check every output beat
    checking = 1'b1;
    fork
      send_case();
      if (fabric_reset_planned) begin
        fabric_reset_in_traffic();
      end
    join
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

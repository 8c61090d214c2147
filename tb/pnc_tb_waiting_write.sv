// Waiting write across a fabric reset
`timescale 1ns / 1ps

module pnc_tb_waiting_write;

  // Clocks at their rated periods
  localparam real CLK_PERIOD_NS = 0.941, HCLK_PERIOD_NS = 2.5;
  localparam real CLK_START_NS = 0.5, HCLK_START_NS = 1.3137;
  localparam real DRIVE_DELAY_NS = 0.2, SAMPLE_LEAD_NS = 0.2;

  // Drop hresetn 1 ns after a rising edge of hclk, clear of both hclk edges
  localparam real RESET_FALL_DELAY_NS = 1.0;
  localparam int FABRIC_RESET_CYCLES = 4, POWER_UP_CLK_CYCLES = 24;

  // Core registers and the table entry
  typedef enum logic [12:0] {
    CORE_STATUS_ADDRESS = 13'h000C,
    DROP_FLAGS_ADDRESS = 13'h0010,
    DROP_COUNT_ADDRESS = 13'h0014
  } register_t;
  localparam int ENTRY = 11;
  localparam logic [12:0] ENTRY_ADDRESS = 13'h1000 + 13'(16 * ENTRY);
  localparam logic [12:0] WORD3_ADDRESS = ENTRY_ADDRESS + 13'd12;

  localparam logic [127:0] OLD_ENTRY = 128'hD0D0D0D0_C0C0C0C0_B0B0B0B0_A0A0A0A0;
  localparam logic [95:0] STAGED_WORDS = 96'h03030303_02020202_01010101;
  localparam logic [31:0] TABLE_WORD3 = 32'hCAFE0001;
  localparam logic [31:0] FLAGS_BEFORE = 32'h9;

  // Transfer outcomes as the master sees them
  typedef enum int {PENDING, OKAY, ERROR, ABANDONED} outcome_t;

  logic clk = 1'b0, hclk = 1'b0;
  logic rst_n = 1'b0, hresetn = 1'b0;

  logic s_axis_tvalid = 1'b0, s_axis_tlast = 1'b0, s_axis_tready;
  logic [47:0] s_axis_tdata = '0;
  logic [19:0] s_axis_tuser = '0;
  logic m_axis_tvalid, m_axis_tlast;
  logic [47:0] m_axis_tdata;
  logic [16:0] m_axis_tuser;

  logic ahb_hsel = 1'b0, ahb_hwrite = 1'b0;
  logic [12:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0, ahb_hrdata;
  logic ahb_hready, ahb_hreadyout, ahb_hresp;
  logic [7:0] scan_out;

  // Only slave on the bus
  assign ahb_hready = ahb_hreadyout;

  sawatch_pnc dut (
    .*,
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'h00)
  );

  string case_name;
  logic [31:0] reset_data;
  bit table_case;
  int phases = 8;
  int first_offset = 0;
  int last_offset = 11;

  int errors = 0;
  int monitor_errors;
  longint hclk_edges = 0;
  int drops = 0;
  event clk_drive, clk_sample, hclk_drive, hclk_sample;
  logic sample_strobe = 1'b0;

  // Sweep totals
  int runs = 0, runs_okay = 0, runs_unchanged = 0, runs_written = 0, runs_wrong = 0;
  int runs_completed_in_reset = 0;

  pnc_tb_ahb_monitor u_monitor (.strobe(sample_strobe), .hresetn(hresetn), .hsel(ahb_hsel), .htrans(ahb_htrans),
                                .hreadyout(ahb_hreadyout), .hresp(ahb_hresp), .violations(monitor_errors));

  function automatic void note(input string text);
    $display("%10.3f ns  %s: %s", $realtime, case_name, text);
  endfunction

  function automatic void fail(input string text);
    errors++;
    $error("%s", text);
  endfunction

  task automatic finish_bench();
    note($sformatf("%0d runs, %0d errors, %0d AHB response errors", runs, errors, monitor_errors));
    if (monitor_errors != 0) begin
      fail($sformatf("%0d AHB response errors", monitor_errors));
    end
    $display("BENCH %s", (errors == 0) ? "PASS" : "FAIL");
    $finish;
  endtask

  // Clocks with their drive and sample points
  initial begin : clk_source
    longint cycle;
    cycle = 0;
    forever begin
      #(CLK_START_NS + cycle * CLK_PERIOD_NS - $realtime) clk = 1'b1;
      #(DRIVE_DELAY_NS) ->clk_drive;
      #(CLK_PERIOD_NS / 2.0 - DRIVE_DELAY_NS) clk = 1'b0;
      #(CLK_PERIOD_NS / 2.0 - SAMPLE_LEAD_NS) ->clk_sample;
      cycle++;
    end
  end

  initial begin : hclk_source
    forever begin
      #(HCLK_START_NS + hclk_edges * HCLK_PERIOD_NS - $realtime) hclk = 1'b1;
      hclk_edges++;
      #(DRIVE_DELAY_NS);
      sample_strobe = 1'b0;
      ->hclk_drive;
      #(HCLK_PERIOD_NS / 2.0 - DRIVE_DELAY_NS) hclk = 1'b0;
      #(HCLK_PERIOD_NS / 2.0 - SAMPLE_LEAD_NS);
      sample_strobe = 1'b1;
      ->hclk_sample;
    end
  end

  // Position of the next hclk edge within the clk period, from 0 to 1
  function automatic real next_edge_phase();
    real edge_ns;
    real periods;
    edge_ns = HCLK_START_NS + hclk_edges * HCLK_PERIOD_NS;
    periods = (edge_ns - CLK_START_NS) / CLK_PERIOD_NS;
    return periods - $floor(periods);
  endfunction

  initial begin : watchdog
    #1ms;
    fail("bench timed out");
    finish_bench();
  end

  // Single transfers, each waiting for the bus
  task automatic bus_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
  endtask

  task automatic address_phase(input logic write, input logic [12:0] address);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr = address;
    ahb_hsize = 3'd2;
  endtask

  task automatic transfer(input logic write, input logic [12:0] address, input logic [31:0] data,
                          output outcome_t outcome, output logic [31:0] read_data);
    @(hclk_drive);
    address_phase(write, address);
    do @(hclk_sample); while (ahb_hreadyout !== 1'b1);
    @(hclk_drive);
    bus_idle();
    ahb_hwdata = write ? data : 32'h0;
    do @(hclk_sample); while (ahb_hreadyout !== 1'b1 && hresetn === 1'b1);
    read_data = ahb_hrdata;
    if (hresetn !== 1'b1) begin
      outcome = ABANDONED;
    end else begin
      outcome = ahb_hresp ? ERROR : OKAY;
    end
  endtask

  task automatic write_word(input logic [12:0] address, input logic [31:0] data);
    outcome_t outcome;
    logic [31:0] unused;
    transfer(1'b1, address, data, outcome, unused);
    if (outcome != OKAY) begin
      fail($sformatf("write of 0x%08h to 0x%04h ended %s", data, address, outcome.name()));
    end
  endtask

  task automatic read_word(input logic [12:0] address, output logic [31:0] data);
    outcome_t outcome;
    transfer(1'b0, address, '0, outcome, data);
    if (outcome != OKAY) begin
      fail($sformatf("read of 0x%04h ended %s", address, outcome.name()));
    end
  endtask

  task automatic expect_word(input logic [12:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    read_word(address, data);
    if (data !== expected) begin
      fail($sformatf("%s reads 0x%08h, 0x%08h expected", what, data, expected));
    end
  endtask

  // Poll CORE_STATUS until the core is active and no push is pending
  task automatic wait_core_ready();
    outcome_t outcome;
    logic [31:0] status;
    for (int poll = 0; poll < 200; poll++) begin
      transfer(1'b0, CORE_STATUS_ADDRESS, '0, outcome, status);
      if (outcome == OKAY && status == 32'h1) begin
        return;
      end
    end
    fail("CORE_STATUS never read 0x00000001");
    finish_bench();
  endtask

  task automatic read_entry(output logic [127:0] entry);
    for (int word = 0; word < 4; word++) begin
      read_word(ENTRY_ADDRESS + 13'(4 * word), entry[32 * word +: 32]);
    end
  endtask

  function automatic string entry_text(input logic [127:0] entry);
    return $sformatf("%08h %08h %08h %08h", entry[31:0], entry[63:32], entry[95:64], entry[127:96]);
  endfunction

  // Detector stream, one beat at a time
  task automatic send_beat(input logic [19:0] tags, input logic last);
    int waited = 0;
    @(clk_drive);
    s_axis_tvalid = 1'b1;
    s_axis_tdata = 48'h0123_4567_89AB;
    s_axis_tuser = tags;
    s_axis_tlast = last;
    do begin
      @(clk_sample);
      waited++;
      if (waited > 20000) begin
        fail("s_axis_tready stayed low");
        finish_bench();
      end
    end while (s_axis_tready !== 1'b1);
    @(clk_drive);
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
  endtask

  // Send a one-beat symbol whose slot 1 carries user 0, so that it is dropped for its early tlast and its tags
  task automatic send_bad_symbol();
    send_beat(20'h00000, 1'b1);
    drops++;
    repeat (20) @(clk_drive);
  endtask

  // Set DROP_FLAGS to exactly 0x9
  task automatic set_flags();
    logic [31:0] flags;
    read_word(DROP_FLAGS_ADDRESS, flags);
    if (flags == FLAGS_BEFORE) begin
      return;
    end
    note($sformatf("DROP_FLAGS reads 0x%08h, setting it to 0x%08h again", flags, FLAGS_BEFORE));
    write_word(DROP_FLAGS_ADDRESS, 32'h1F);
    send_bad_symbol();
    expect_word(DROP_FLAGS_ADDRESS, FLAGS_BEFORE, "DROP_FLAGS after the malformed symbol");
  endtask

  task automatic power_up();
    note("power-up reset");
    fork
      begin
        repeat (POWER_UP_CLK_CYCLES) @(clk_drive);
        rst_n = 1'b1;
      end
      begin
        repeat (2 * FABRIC_RESET_CYCLES) @(hclk_drive);
        hresetn = 1'b1;
      end
    join
    wait_core_ready();

    // End the discard that follows the core reset
    send_beat(20'h00400, 1'b1);
  endtask

  // Pulse hresetn for its minimum from a drive point, clear of the hclk edges
  task automatic pulse_fabric_reset();
    fork
      begin
        #(RESET_FALL_DELAY_NS - DRIVE_DELAY_NS) hresetn = 1'b0;
        #(FABRIC_RESET_CYCLES * HCLK_PERIOD_NS) hresetn = 1'b1;
      end
    join_none
  endtask

  // One run: a DROP_COUNT read holds the channel, the write waits behind it in the pipeline, and hresetn falls
  // between edges W+offset and W+offset+1, where W samples the write's address phase
  task automatic run_once(input int phase_bin, input int offset);
    logic [12:0] write_address;
    logic [31:0] write_data, count, flags;
    logic [127:0] entry;
    outcome_t read_outcome, write_outcome;
    int read_cycles;
    real phase, distance;
    string where, result;
    bit master_reset;

    where = $sformatf("hresetn fell between W+%0d and W+%0d at phase %0d", offset, offset + 1, phase_bin);
    write_address = table_case ? WORD3_ADDRESS : DROP_FLAGS_ADDRESS;
    write_data = table_case ? TABLE_WORD3 : 32'h0;

    // Prepare the entry or the flags
    if (table_case) begin
      for (int word = 0; word < 4; word++) begin
        write_word(ENTRY_ADDRESS + 13'(4 * word), OLD_ENTRY[32 * word +: 32]);
      end
      read_entry(entry);
      if (entry !== OLD_ENTRY) begin
        fail($sformatf("entry %0d reads %s before the run, %s expected", ENTRY, entry_text(entry),
                       entry_text(OLD_ENTRY)));
      end
      for (int word = 0; word < 3; word++) begin
        write_word(ENTRY_ADDRESS + 13'(4 * word), STAGED_WORDS[32 * word +: 32]);
      end
    end else begin
      set_flags();
    end

    // Wait for an hclk edge in the middle half of the phase bin
    do begin
      @(hclk_drive);
      phase = next_edge_phase();
      distance = phase - (phase_bin + 0.5) / phases;
    end while (distance > 0.25 / phases || distance < -0.25 / phases);

    // Read address phase, sampled at W-6
    address_phase(1'b0, DROP_COUNT_ADDRESS);
    @(hclk_sample);
    if (ahb_hreadyout !== 1'b1) begin
      fail("bus busy at the read's address phase");
    end

    // Write address phase during the read's data phase, sampled at W
    @(hclk_drive);
    address_phase(1'b1, write_address);
    read_cycles = 0;
    do begin
      @(hclk_sample);
      read_cycles++;
      if (read_cycles > 100) begin
        fail("DROP_COUNT read never completed");
        finish_bench();
      end
    end while (ahb_hreadyout !== 1'b1);
    count = ahb_hrdata;
    read_outcome = ahb_hresp ? ERROR : OKAY;
    if (read_outcome != OKAY) begin
      fail($sformatf("DROP_COUNT read before the write ended %s (%s)", read_outcome.name(), where));
    end else if (count !== 32'(drops)) begin
      fail($sformatf("DROP_COUNT reads %0d before the write, %0d expected (%s)", count, drops, where));
    end

    // Data phase from W+1, with hresetn falling after edge W+offset
    @(hclk_drive);
    bus_idle();
    ahb_hwdata = write_data;
    if (offset == 0) begin
      pulse_fabric_reset();
    end
    write_outcome = PENDING;
    master_reset = 1'b0;
    for (int edge_index = 1; edge_index <= offset + 2 * FABRIC_RESET_CYCLES; edge_index++) begin
      @(hclk_sample);
      if (edge_index <= 2 && ahb_hreadyout !== 1'b0) begin
        fail($sformatf("write at 0x%04h did not wait at W+%0d (%s)", write_address, edge_index, where));
      end
      if (write_outcome == PENDING) begin
        if (hresetn !== 1'b1) begin
          write_outcome = ABANDONED;
        end else if (ahb_hreadyout === 1'b1) begin
          write_outcome = ahb_hresp ? ERROR : OKAY;
        end
      end

      // The master resets from the first edge after hresetn falls
      @(hclk_drive);
      if (hresetn !== 1'b1 && !master_reset) begin
        master_reset = 1'b1;
        ahb_hwdata = reset_data;
      end
      if (edge_index == offset) begin
        pulse_fabric_reset();
      end
    end
    if (!master_reset || hresetn !== 1'b1) begin
      fail("bench error: hresetn pulse missing");
    end

    // Let the slave and the push settle
    repeat (4) @(hclk_drive);
    wait_core_ready();
    runs++;
    if (write_outcome == OKAY) begin
      runs_okay++;
    end else if (write_outcome == ERROR) begin
      fail($sformatf("write at 0x%04h ended ERROR (%s)", write_address, where));
    end

    // Judge the outcome
    if (table_case) begin
      read_entry(entry);
      if (entry === OLD_ENTRY && write_outcome != OKAY) begin
        runs_unchanged++;
        result = "old entry";
      end else if (entry === {TABLE_WORD3, STAGED_WORDS}) begin
        runs_written++;
        result = "staged entry";
        if (write_outcome == ABANDONED) begin
          result = "staged entry, completed by the core after the reset";
        end
      end else begin
        runs_wrong++;
        result = "wrong entry";
        fail($sformatf("entry %0d reads %s after its write ended %s, %s, the old or the staged entry expected",
                       ENTRY, entry_text(entry), write_outcome.name(), where));
      end
      if (entry[95:0] === STAGED_WORDS && write_outcome == ABANDONED) begin
        runs_completed_in_reset++;
      end
    end else begin
      read_word(DROP_FLAGS_ADDRESS, flags);
      result = $sformatf("DROP_FLAGS 0x%08h", flags);
      if (flags !== FLAGS_BEFORE) begin
        fail($sformatf("DROP_FLAGS reads 0x%08h after its write of 0 ended %s, %s, 0x%08h expected", flags,
                       write_outcome.name(), where, FLAGS_BEFORE));
      end
      expect_word(DROP_COUNT_ADDRESS, 32'(drops), $sformatf("DROP_COUNT after the reset (%s)", where));
    end
    note($sformatf("offset %0d, phase %0d (%.3f): read in %0d cycles, write %s, %s", offset, phase_bin, phase,
                   read_cycles, write_outcome.name(), result));
  endtask

  initial begin : main
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "table_zero";
    end
    void'($value$plusargs("phases=%d", phases));
    void'($value$plusargs("first_offset=%d", first_offset));
    void'($value$plusargs("last_offset=%d", last_offset));
    case (case_name)
      "table_zero": begin
        table_case = 1'b1;
        reset_data = 32'h0;
      end
      "table_pattern": begin
        table_case = 1'b1;
        reset_data = 32'h5A5A5A5A;
      end
      "drop_flags": begin
        table_case = 1'b0;
        reset_data = 32'hFFFFFFFF;
      end
      default: begin
        fail($sformatf("unknown case %s", case_name));
        finish_bench();
      end
    endcase
    if (phases < 1 || first_offset < 0 || last_offset < first_offset) begin
      fail("bad sweep plusargs");
      finish_bench();
    end
    note($sformatf("master reset data 0x%08h, offsets %0d to %0d, %0d clock phases", reset_data, first_offset,
                   last_offset, phases));

    power_up();
    if (!table_case) begin
      send_bad_symbol();
      expect_word(DROP_FLAGS_ADDRESS, FLAGS_BEFORE, "DROP_FLAGS after the malformed symbol");
    end

    for (int phase_bin = 0; phase_bin < phases; phase_bin++) begin
      for (int offset = first_offset; offset <= last_offset; offset++) begin
        run_once(phase_bin, offset);
      end
    end

    // Check that the sweep reached the window
    if (table_case) begin
      note($sformatf("%0d runs kept the old entry, %0d wrote the staged one and %0d another, %0d after the reset",
                     runs_unchanged, runs_written, runs_wrong, runs_completed_in_reset));
      if (runs_completed_in_reset == 0) begin
        fail("no abandoned write was completed by the core, so the sweep missed the window");
      end
    end
    if (runs_okay == runs) begin
      fail("no write was abandoned by the fabric reset, so the sweep missed the window");
    end
    finish_bench();
  end

endmodule

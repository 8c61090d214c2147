// Scan shift through every chain
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int CORE_CHAINS = 7;
  localparam int MAX_CYCLES = 8192;
  localparam real PERIOD_NS = 10.0;
  // hclk rises a quarter period after clk, so a chain that crosses into the other clock shows the wrong length
  localparam real HCLK_OFFSET_NS = 2.5;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic s_axis_tready;
  logic m_axis_tvalid;
  logic [47:0] m_axis_tdata;
  logic [16:0] m_axis_tuser;
  logic m_axis_tlast;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;

  // Hold shift mode, with the resets released and the functional inputs idle
  sawatch_pnc dut (
    .clk(clk),
    .rst_n(1'b1),
    .hclk(hclk),
    .hresetn(1'b1),
    .s_axis_tvalid(1'b0),
    .s_axis_tready(s_axis_tready),
    .s_axis_tdata(48'd0),
    .s_axis_tuser(20'd0),
    .s_axis_tlast(1'b0),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast),
    .ahb_hsel(1'b0),
    .ahb_haddr(13'd0),
    .ahb_htrans(2'b00),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'd2),
    .ahb_hwdata(32'd0),
    .ahb_hready(1'b1),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Shift clocks
  initial begin
    #(PERIOD_NS / 2.0);
    forever begin
      clk = 1'b1;
      #(PERIOD_NS / 2.0);
      clk = 1'b0;
      #(PERIOD_NS / 2.0);
    end
  end

  initial begin
    #(PERIOD_NS / 2.0 + HCLK_OFFSET_NS);
    forever begin
      hclk = 1'b1;
      #(PERIOD_NS / 2.0);
      hclk = 1'b0;
      #(PERIOD_NS / 2.0);
    end
  end

  // Pattern in and response out, one bit a cycle for each chain
  logic [MAX_CYCLES-1:0] shifted_in [CHAINS];
  logic [MAX_CYCLES:0] shifted_out [CHAINS];
  int cycles = 2000;
  int seed = 1;

  // Sample each chain after its clock's falling edge, then present the next bit
  task automatic shift_chain(input int chain, input int cycle);
    shifted_out[chain][cycle] = scan_out[chain];
    if (cycle < cycles) begin
      shifted_in[chain][cycle] = 1'($urandom);
      scan_in[chain] = shifted_in[chain][cycle];
    end
  endtask

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("seed=%d", seed));
    if (cycles > MAX_CYCLES) begin
      $display("SCAN ERROR %0d cycles asked, at most %0d", cycles, MAX_CYCLES);
      $finish;
    end
    void'($urandom(seed));
    $display("shifting %0d cycles on %0d chains, seed %0d", cycles, CHAINS, seed);
  end

  initial begin
    #(PERIOD_NS / 4.0);
    for (int cycle = 0; cycle <= cycles; cycle++) begin
      for (int chain = 0; chain < CORE_CHAINS; chain++) begin
        shift_chain(chain, cycle);
      end
      @(negedge clk);
    end
  end

  initial begin
    #(PERIOD_NS / 4.0 + HCLK_OFFSET_NS);
    for (int cycle = 0; cycle <= cycles; cycle++) begin
      for (int chain = CORE_CHAINS; chain < CHAINS; chain++) begin
        shift_chain(chain, cycle);
      end
      @(negedge hclk);
    end
    #(PERIOD_NS);
    report();
    $finish;
  end

  // Print both streams of each chain, first cycle first
  task automatic report();
    for (int chain = 0; chain < CHAINS; chain++) begin
      $write("SCAN IN %0d ", chain);
      for (int cycle = 0; cycle < cycles; cycle++) begin
        $write("%b", shifted_in[chain][cycle]);
      end
      $write("\n");
      $write("SCAN OUT %0d ", chain);
      for (int cycle = 0; cycle <= cycles; cycle++) begin
        $write("%b", shifted_out[chain][cycle]);
      end
      $write("\n");
    end
  endtask

endmodule

// Enable and write of one SRAM macro in shift
module scan_sram_watch (
  input logic clk,
  input logic ce_in,
  input logic we_in
);

  int edges = 0;
  int enabled = 0;
  int written = 0;
  int unknown = 0;
  int cycles = 0;
  int enable_cycles = 0;

  // Take the pins as they stood before the edge. Without cell delays the gated clock and the scan flip-flops
  // that drive the enables switch in the same time step.
  always @(posedge clk) begin
    edges++;
    if ($sampled(ce_in) === 1'b1) begin
      enabled++;
      if ($sampled(we_in) === 1'b1) begin
        written++;
      end else if ($sampled(we_in) !== 1'b0) begin
        unknown++;
      end
    end else if ($sampled(ce_in) !== 1'b0) begin
      unknown++;
    end
  end

  // Count the shift cycles in which the enable is not low, clocked or not
  always @(posedge scan_shift_tb.clk) begin
    cycles++;
    if ($sampled(ce_in) !== 1'b0) begin
      enable_cycles++;
    end
  end

  final begin
    if ($test$plusargs("sram_idle")) begin
      $display("SRAM WATCH %m edges %0d enabled %0d written %0d unknown %0d cycles %0d enable_cycles %0d",
               edges, enabled, written, unknown, cycles, enable_cycles);
    end
  end

endmodule

bind fakeram_256x128 scan_sram_watch sram_watch (.clk(clk), .ce_in(ce_in), .we_in(we_in));

// Control outputs after reset
`timescale 1ns / 1ps

module reset_x_tb;

  localparam real CLK_PERIOD_NS = 0.941;
  localparam real HCLK_PERIOD_NS = 2.5;
  localparam real HCLK_FIRST_EDGE_NS = 1.3137;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int FABRIC_RESET_CYCLES = 4;
  localparam int PRINT_LIMIT = 20;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic s_axis_tready;
  logic m_axis_tvalid;
  logic [47:0] m_axis_tdata;
  logic [16:0] m_axis_tuser;
  logic m_axis_tlast;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic [7:0] scan_out;
  logic ahb_hsel = 1'b0;
  logic [12:0] ahb_haddr = 'x;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'bx;
  logic [2:0] ahb_hsize = 'x;

  localparam logic [12:0] CORE_STATUS_ADDRESS = 13'h000C;
  localparam logic [12:0] DROP_FLAGS_ADDRESS = 13'h0010;
  localparam int READ_TRIES = 100;

  // Hold the inputs idle, with unknown data, as a host does during and after reset
  sawatch_pnc dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .s_axis_tvalid(1'b0),
    .s_axis_tready(s_axis_tready),
    .s_axis_tdata('x),
    .s_axis_tuser('x),
    .s_axis_tlast(1'bx),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata('x),
    .ahb_hready(1'b1),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('x),
    .scan_out(scan_out)
  );

  // Run both clocks at their functional periods
  initial begin
    #(CLK_PERIOD_NS);
    forever begin
      clk = 1'b1;
      #(CLK_PERIOD_NS / 2.0);
      clk = 1'b0;
      #(CLK_PERIOD_NS / 2.0);
    end
  end

  initial begin
    #(HCLK_FIRST_EDGE_NS);
    forever begin
      hclk = 1'b1;
      #(HCLK_PERIOD_NS / 2.0);
      hclk = 1'b0;
      #(HCLK_PERIOD_NS / 2.0);
    end
  end

  // Release each reset after its minimum length
  bit core_released = 1'b0;
  bit fabric_released = 1'b0;

  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #(CLK_PERIOD_NS / 4.0);
    rst_n = 1'b1;
    core_released = 1'b1;
    $display("core reset released at %.3f ns after %0d clk cycles", $realtime, CORE_RESET_CYCLES);
  end

  initial begin
    repeat (FABRIC_RESET_CYCLES) @(posedge hclk);
    #(HCLK_PERIOD_NS / 4.0);
    hresetn = 1'b1;
    fabric_released = 1'b1;
    $display("fabric reset released at %.3f ns after %0d hclk cycles", $realtime, FABRIC_RESET_CYCLES);
  end

  // Sample the control outputs in the middle of each cycle of either clock, where they are settled
  int cycles = 300;
  int clk_samples = 0;
  int hclk_samples = 0;
  int unknown = 0;
  bit checking = 1'b0;

  task automatic report(input string name, input logic value, input string domain);
    if ($isunknown(value)) begin
      unknown++;
      if (unknown <= PRINT_LIMIT) begin
        $display("UNKNOWN %s = %b at %.3f ns (%s)", name, value, $realtime, domain);
      end
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      clk_samples++;
      report("s_axis_tready", s_axis_tready, "clk");
      report("m_axis_tvalid", m_axis_tvalid, "clk");
      report("m_axis_tlast", m_axis_tlast, "clk");
      report("ahb_hreadyout", ahb_hreadyout, "clk");
      report("ahb_hresp", ahb_hresp, "clk");
    end
  end

  always @(negedge hclk) begin
    if (checking) begin
      hclk_samples++;
      report("s_axis_tready", s_axis_tready, "hclk");
      report("m_axis_tvalid", m_axis_tvalid, "hclk");
      report("m_axis_tlast", m_axis_tlast, "hclk");
      report("ahb_hreadyout", ahb_hreadyout, "hclk");
      report("ahb_hresp", ahb_hresp, "hclk");
    end
  end

  // Read one register with a single AHB-Lite transfer, the data taken in the cycle that ends it
  task automatic ahb_read(input logic [12:0] address, output logic [31:0] data, output logic response);
    int waits;
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = 'x;
    ahb_hwrite = 1'bx;
    ahb_hsize = 'x;
    for (waits = 0; waits < 64 && ahb_hreadyout !== 1'b1; waits++) begin
      @(negedge hclk);
    end
    data = ahb_hrdata;
    response = (ahb_hreadyout === 1'b1) ? ahb_hresp : 1'bx;
  endtask

  // Check from the later release for the given number of clk cycles
  // The drop flags are then read once the fabric side sees the core active, so every flag register, a spare
  // flip-flop taken into use among them, must have left its unknown start through the core reset.
  initial begin
    logic [31:0] data;
    logic response;
    int tries;
    void'($value$plusargs("cycles=%d", cycles));
    wait (core_released && fabric_released);
    @(negedge clk);
    checking = 1'b1;
    $display("checking from %.3f ns for %0d clk cycles", $realtime, cycles);
    repeat (cycles) @(negedge clk);
    checking = 1'b0;
    $display("final s_axis_tready %b m_axis_tvalid %b m_axis_tlast %b ahb_hreadyout %b ahb_hresp %b",
             s_axis_tready, m_axis_tvalid, m_axis_tlast, ahb_hreadyout, ahb_hresp);
    $display("RESETX samples clk %0d hclk %0d unknown %0d", clk_samples, hclk_samples, unknown);
    for (tries = 1; tries <= READ_TRIES; tries++) begin
      ahb_read(CORE_STATUS_ADDRESS, data, response);
      if (response === 1'b0 && data[0] === 1'b1) begin
        break;
      end
    end
    $display("RESETX core active after %0d CORE_STATUS reads: %b", tries, response === 1'b0 && data[0] === 1'b1);
    ahb_read(DROP_FLAGS_ADDRESS, data, response);
    $display("RESETX read DROP_FLAGS %h response %b", data, response);
    $finish;
  end

endmodule

// Single-port 256x128 SRAM
module pnc_sram_256x128 (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic gclk;

  // Keep the test enable low so that only an access clocks the macro, in shift too
  pnc_clock_gate u_cg (
    .clk(clk),
    .enable(ce),
    .scan_en(1'b0),
    .gclk(gclk)
  );

  fakeram_256x128 u_ram (
    .clk(gclk),
    .ce_in(ce),
    .we_in(we),
    .addr_in(addr),
    .wd_in(wdata),
    .rd_out(rdata)
  );

endmodule

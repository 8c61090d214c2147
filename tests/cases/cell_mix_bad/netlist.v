// Mostly SLVT cells and mostly ungated flip-flops
module sawatch_pnc (clk, hclk, scan_en, d, q);
  input clk;
  input hclk;
  input scan_en;
  input [3:0] d;
  output [3:0] q;
  wire clk_buffered;
  wire enable;
  wire always_on;
  wire gated_clk;
  wire open_clk;
  wire [3:0] qn;

  // Free clock through a buffer
  BUFx4_ASAP7_75t_SL clock_buffer (.A(clk), .Y(clk_buffered));
  SDFHx1_ASAP7_75t_SL free_flop0 (.CLK(clk_buffered), .D(d[0]), .SE(scan_en), .SI(1'b0), .QN(qn[0]));
  SDFHx1_ASAP7_75t_SL free_flop1 (.CLK(hclk), .D(d[1]), .SE(scan_en), .SI(qn[0]), .QN(qn[1]));

  // Gate whose enable is tied high
  TIEHIx1_ASAP7_75t_SL tie_high (.H(always_on));
  ICGx2_ASAP7_75t_R open_gate (.CLK(clk), .ENA(always_on), .SE(scan_en), .GCLK(open_clk));
  SDFHx1_ASAP7_75t_SL open_flop (.CLK(open_clk), .D(d[2]), .SE(scan_en), .SI(qn[1]), .QN(qn[2]));

  // Gate with a real enable
  AND2x2_ASAP7_75t_R enable_and (.A(d[0]), .B(d[1]), .Y(enable));
  ICGx2_ASAP7_75t_R gate (.CLK(clk), .ENA(enable), .SE(scan_en), .GCLK(gated_clk));
  SDFHx1_ASAP7_75t_R gated_flop (.CLK(gated_clk), .D(d[3]), .SE(scan_en), .SI(qn[2]), .QN(qn[3]));

  INVx1_ASAP7_75t_SL output_inverter0 (.A(qn[0]), .Y(q[0]));
  INVx1_ASAP7_75t_SL output_inverter1 (.A(qn[1]), .Y(q[1]));
  INVx1_ASAP7_75t_L output_inverter2 (.A(qn[2]), .Y(q[2]));
  INVx1_ASAP7_75t_R output_inverter3 (.A(qn[3]), .Y(q[3]));
endmodule

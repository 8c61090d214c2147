// Four synthesized cells
module sawatch_pnc (clk, d, q);
  input clk;
  input [1:0] d;
  output [1:0] q;
  wire [1:0] qn;
  DFFHQNx1_ASAP7_75t_R flop0 (.CLK(clk), .D(d[0]), .QN(qn[0]));
  DFFHQNx1_ASAP7_75t_R flop1 (.CLK(clk), .D(d[1]), .QN(qn[1]));
  INVx1_ASAP7_75t_R inverter0 (.A(qn[0]), .Y(q[0]));
  INVx1_ASAP7_75t_R inverter1 (.A(qn[1]), .Y(q[1]));
endmodule

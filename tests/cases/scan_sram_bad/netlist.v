// Scan chains with the table SRAM enabled in shift
module sawatch_pnc (clk, rst_n, hclk, hresetn, s_axis_tvalid, s_axis_tready, s_axis_tdata, s_axis_tuser,
    s_axis_tlast, m_axis_tvalid, m_axis_tdata, m_axis_tuser, m_axis_tlast, ahb_hsel, ahb_haddr, ahb_htrans,
    ahb_hwrite, ahb_hsize, ahb_hwdata, ahb_hready, ahb_hreadyout, ahb_hresp, ahb_hrdata, scan_en, test_mode,
    scan_in, scan_out);
  input clk;
  input rst_n;
  input hclk;
  input hresetn;
  input s_axis_tvalid;
  output s_axis_tready;
  input [47:0] s_axis_tdata;
  input [19:0] s_axis_tuser;
  input s_axis_tlast;
  output m_axis_tvalid;
  output [47:0] m_axis_tdata;
  output [16:0] m_axis_tuser;
  output m_axis_tlast;
  input ahb_hsel;
  input [12:0] ahb_haddr;
  input [1:0] ahb_htrans;
  input ahb_hwrite;
  input [2:0] ahb_hsize;
  input [31:0] ahb_hwdata;
  input ahb_hready;
  output ahb_hreadyout;
  output ahb_hresp;
  output [31:0] ahb_hrdata;
  input scan_en;
  input test_mode;
  input [7:0] scan_in;
  output [7:0] scan_out;

  wire chain0_q0;
  wire chain0_q1;
  wire chain0_q2;
  SDFHx1_ASAP7_75t_R chain0_flop0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(chain0_q0));
  SDFHx1_ASAP7_75t_R chain0_flop1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain0_q0), .QN(chain0_q1));
  SDFHx1_ASAP7_75t_R chain0_flop2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain0_q1), .QN(chain0_q2));
  assign scan_out[0] = chain0_q2;
  wire chain1_q0;
  wire chain1_q1;
  wire chain1_q2;
  SDFHx1_ASAP7_75t_R chain1_flop0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(chain1_q0));
  SDFHx1_ASAP7_75t_R \u_symbuf.bank_enable[0]  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain1_q0), .QN(chain1_q1));
  SDFHx1_ASAP7_75t_R \u_symbuf.bank_write[0]  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain1_q1), .QN(chain1_q2));
  assign scan_out[1] = chain1_q2;
  wire chain2_q0;
  wire chain2_q1;
  wire chain2_q2;
  SDFHx1_ASAP7_75t_R chain2_flop0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[2]), .QN(chain2_q0));
  SDFHx1_ASAP7_75t_R chain2_flop1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain2_q0), .QN(chain2_q1));
  SDFHx1_ASAP7_75t_R chain2_flop2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain2_q1), .QN(chain2_q2));
  assign scan_out[2] = chain2_q2;
  wire chain3_q0;
  wire chain3_q1;
  wire chain3_q2;
  SDFHx1_ASAP7_75t_R chain3_flop0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[3]), .QN(chain3_q0));
  SDFHx1_ASAP7_75t_R chain3_flop1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain3_q0), .QN(chain3_q1));
  SDFHx1_ASAP7_75t_R chain3_flop2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain3_q1), .QN(chain3_q2));
  assign scan_out[3] = chain3_q2;
  wire chain4_q0;
  wire chain4_q1;
  wire chain4_q2;
  SDFHx1_ASAP7_75t_R chain4_flop0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[4]), .QN(chain4_q0));
  SDFHx1_ASAP7_75t_R chain4_flop1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain4_q0), .QN(chain4_q1));
  SDFHx1_ASAP7_75t_R chain4_flop2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain4_q1), .QN(chain4_q2));
  assign scan_out[4] = chain4_q2;
  wire chain5_q0;
  wire chain5_q1;
  wire chain5_q2;
  SDFHx1_ASAP7_75t_R chain5_flop0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[5]), .QN(chain5_q0));
  SDFHx1_ASAP7_75t_R chain5_flop1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain5_q0), .QN(chain5_q1));
  SDFHx1_ASAP7_75t_R chain5_flop2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain5_q1), .QN(chain5_q2));
  assign scan_out[5] = chain5_q2;
  wire chain6_q0;
  wire chain6_q1;
  wire chain6_q2;
  SDFHx1_ASAP7_75t_R chain6_flop0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[6]), .QN(chain6_q0));
  SDFHx1_ASAP7_75t_R \u_tapgen.ram_ce  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain6_q0), .QN(chain6_q1));
  SDFHx1_ASAP7_75t_R \u_tapgen.ram_we  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain6_q1), .QN(chain6_q2));
  assign scan_out[6] = chain6_q2;
  wire chain7_q0;
  wire chain7_q1;
  wire chain7_q2;
  SDFHx1_ASAP7_75t_R chain7_flop0 (.CLK(hclk), .D(1'b0), .SE(scan_en), .SI(scan_in[7]), .QN(chain7_q0));
  SDFHx1_ASAP7_75t_R chain7_flop1 (.CLK(hclk), .D(1'b0), .SE(scan_en), .SI(chain7_q0), .QN(chain7_q1));
  SDFHx1_ASAP7_75t_R chain7_flop2 (.CLK(hclk), .D(1'b0), .SE(scan_en), .SI(chain7_q1), .QN(chain7_q2));
  assign scan_out[7] = chain7_q2;

  // Buffer bank 0, its enable held low in shift
  wire bank_ce;
  wire bank_we;
  wire bank_gclk;
  NOR2x1_ASAP7_75t_R \u_symbuf.bank_ce_gate  (.A(chain1_q1), .B(scan_en), .Y(bank_ce));
  INVx1_ASAP7_75t_R \u_symbuf.bank_we_inv  (.A(chain1_q2), .Y(bank_we));
  ICGx2_ASAP7_75t_R \u_symbuf.g_bank[0].u_sram.u_cg.u_icg  (.CLK(clk), .ENA(bank_ce), .SE(1'b0), .GCLK(bank_gclk));
  fakeram_256x128 \u_symbuf.g_bank[0].u_sram.u_ram  (.clk(bank_gclk), .ce_in(bank_ce), .we_in(bank_we),
    .addr_in(8'h00), .wd_in(128'h0), .rd_out());

  // Coefficient table, its enable straight from the chain
  wire table_ce;
  wire table_we;
  wire table_gclk;
  INVx1_ASAP7_75t_R \u_tapgen.ram_ce_inv  (.A(chain6_q1), .Y(table_ce));
  INVx1_ASAP7_75t_R \u_tapgen.ram_we_inv  (.A(chain6_q2), .Y(table_we));
  ICGx2_ASAP7_75t_R \u_tapgen.u_table.u_cg.u_icg  (.CLK(clk), .ENA(table_ce), .SE(1'b0), .GCLK(table_gclk));
  fakeram_256x128 \u_tapgen.u_table.u_ram  (.clk(table_gclk), .ce_in(table_ce), .we_in(table_we),
    .addr_in(8'h00), .wd_in(128'h0), .rd_out());
endmodule

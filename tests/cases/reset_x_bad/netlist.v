// Ready output that no reset reaches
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
  wire valid_d;
  wire ready_n;
  wire valid_n;
  wire low;
  wire high;

  // Ready toggles from a flip-flop that no reset reaches, so it stays unknown
  DFFHQNx1_ASAP7_75t_R ready_flop (.CLK(clk), .D(ready_n), .QN(ready_n));
  INVx1_ASAP7_75t_R ready_inverter (.A(ready_n), .Y(s_axis_tready));

  // Valid is held low by a synchronously reset flip-flop
  AND2x2_ASAP7_75t_R valid_reset (.A(rst_n), .B(low), .Y(valid_d));
  DFFHQNx1_ASAP7_75t_R valid_flop (.CLK(clk), .D(valid_d), .QN(valid_n));
  INVx1_ASAP7_75t_R valid_inverter (.A(valid_n), .Y(m_axis_tvalid));

  TIELOx1_ASAP7_75t_R tie_low (.L(low));
  TIEHIx1_ASAP7_75t_R tie_high (.H(high));
  BUFx2_ASAP7_75t_R last_buffer (.A(low), .Y(m_axis_tlast));
  BUFx2_ASAP7_75t_R ready_buffer (.A(high), .Y(ahb_hreadyout));
  BUFx2_ASAP7_75t_R response_buffer (.A(low), .Y(ahb_hresp));
endmodule

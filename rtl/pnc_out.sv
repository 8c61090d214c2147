// Demapper stream output stage
module pnc_out
  import pnc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // Schedule tags
  input  logic                 seq_valid,
  input  logic [9:0]           seq_subcarrier,
  input  logic [1:0]           seq_user,
  input  logic [3:0]           seq_symbol,
  input  logic                 seq_first_beat,
  input  logic                 seq_last_beat,

  // Corrected REs
  input  logic [2*RE_BITS-1:0] lane0_data,
  input  logic [2*RE_BITS-1:0] lane1_data,

  // Demapper stream
  output logic                 m_axis_tvalid,
  output logic [47:0]          m_axis_tdata,
  output logic [16:0]          m_axis_tuser,
  output logic                 m_axis_tlast
);

  localparam int TAG_BITS = 18;

  logic gclk;
  logic [LANE_STAGES-1:0]                valid;
  logic [LANE_STAGES-1:0][TAG_BITS-1:0]  tag;
  logic [TAG_BITS-1:0]                   tag_out;

  pnc_clock_gate u_cg (
    .clk(clk),
    .enable(seq_valid | (|valid) | m_axis_tvalid | !rst_n),
    .scan_en(scan_en),
    .gclk(gclk)
  );

  // Delay the tags alongside the lane pipeline
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[LANE_STAGES-2:0], seq_valid};
    end
  end

  always_ff @(posedge gclk) begin
    tag[0] <= {seq_last_beat, seq_first_beat, seq_symbol, seq_user, seq_subcarrier};
    for (int s = 1; s < LANE_STAGES; s++) begin
      tag[s] <= tag[s-1];
    end
  end

  assign tag_out = tag[LANE_STAGES-1];

  // Register the beat, zero while not valid
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tdata <= '0;
      m_axis_tuser <= '0;
      m_axis_tlast <= 1'b0;
    end else begin
      m_axis_tvalid <= valid[LANE_STAGES-1];
      m_axis_tdata <= valid[LANE_STAGES-1] ? {lane1_data, lane0_data} : '0;
      m_axis_tuser <= valid[LANE_STAGES-1] ? tag_out[16:0] : '0;
      m_axis_tlast <= valid[LANE_STAGES-1] & tag_out[17];
    end
  end

endmodule

// PT-RS correlator
module pnc_ptrs_corr
  import pnc_pkg::USERS;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             beat_valid,
  input  logic [47:0]      beat_data,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [19:0]      beat_tag,
  input  logic [11:0]      beat_count,
  // verilator lint_on UNUSEDSIGNAL
  input  logic             beat_first,
  input  logic             close_valid,
  input  logic             close_accept,
  input  logic [3:0]       close_symbol,
  input  logic [3:0]       cfg_slope_shift,
  input  logic [15:0]      cfg_gap_limit,
  output logic             hold_valid,
  output logic [3:0]       hold_symbol,
  output logic [3:0]       hold_slope_shift,
  output logic [15:0]      hold_gap_limit,
  output logic [8*24-1:0]  hold_x,
  output logic [8*24-1:0]  hold_y,
  output logic [8*10-1:0]  hold_count
);

  logic              gclk;
  logic              product_valid;
  logic              product_first;
  logic [1:0]        product_flag;
  logic [1:0]        product_pair;
  logic signed [13:0] product_i [2];
  logic signed [13:0] product_q [2];
  logic              close_pending;
  logic              close_accepted;
  logic signed [23:0] accumulator_x [USERS];
  logic signed [23:0] accumulator_y [USERS];
  logic [9:0]        tone_count [USERS];
  logic signed [23:0] slot_x [2];
  logic signed [23:0] slot_y [2];
  logic [9:0]        slot_count [2];

  // Root clock gate
  pnc_clock_gate u_cg (
    .clk     (clk),
    .enable  (beat_valid | close_valid | product_valid | close_pending | hold_valid | !rst_n),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // Derotate by the expected QPSK value
  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic signed [13:0] re_i;
    logic signed [13:0] re_q;
    logic [1:0]         expected;

    assign re_i = 14'(signed'(beat_data[24*slot +: 12]));
    assign re_q = 14'(signed'(beat_data[24*slot + 12 +: 12]));
    assign expected = beat_tag[10*slot + 8 +: 2];

    always_ff @(posedge gclk) begin
      if (beat_valid) begin
        case (expected)
          2'b00: begin
            product_i[slot] <= re_i + re_q;
            product_q[slot] <= re_q - re_i;
          end
          2'b01: begin
            product_i[slot] <= re_q - re_i;
            product_q[slot] <= -re_q - re_i;
          end
          2'b10: begin
            product_i[slot] <= re_i - re_q;
            product_q[slot] <= re_q + re_i;
          end
          default: begin
            product_i[slot] <= -re_i - re_q;
            product_q[slot] <= re_i - re_q;
          end
        endcase
      end
    end
  end

  // Product stage control
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_first <= 1'b0;
      product_flag <= 2'b00;
      close_pending <= 1'b0;
      close_accepted <= 1'b0;
    end else begin
      product_valid <= beat_valid;
      product_first <= beat_valid & beat_first;
      product_flag[0] <= beat_valid & beat_tag[7];
      product_flag[1] <= beat_valid & beat_tag[17];
      close_pending <= close_valid;
      close_accepted <= close_valid & close_accept;
    end
  end

  always_ff @(posedge gclk) begin
    if (beat_valid) begin
      product_pair <= beat_count[1:0];
    end
  end

  // Capture the symbol's own settings at its close
  always_ff @(posedge gclk) begin
    if (close_valid & close_accept) begin
      hold_symbol <= close_symbol;
      hold_slope_shift <= cfg_slope_shift;
      hold_gap_limit <= cfg_gap_limit;
    end
  end

  // Add each slot's product to the accumulator of its user
  for (genvar slot = 0; slot < 2; slot++) begin : g_sum
    always_comb begin
      slot_x[slot] = product_first ? 24'sd0 : accumulator_x[2*product_pair + slot];
      slot_y[slot] = product_first ? 24'sd0 : accumulator_y[2*product_pair + slot];
      slot_count[slot] = product_first ? 10'd0 : tone_count[2*product_pair + slot];
      if (product_flag[slot]) begin
        slot_x[slot] = slot_x[slot] + 24'(product_i[slot]);
        slot_y[slot] = slot_y[slot] + 24'(product_q[slot]);
        slot_count[slot] = slot_count[slot] + 10'd1;
      end
    end
  end

  // Accumulate per user and hold at the close
  for (genvar user = 0; user < USERS; user++) begin : g_user
    localparam int SLOT = user % 2;
    logic              touched;
    logic signed [23:0] sum_x;
    logic signed [23:0] sum_y;
    logic [9:0]        count;

    assign touched = product_pair == 2'(user / 2);
    assign sum_x = touched ? slot_x[SLOT] : (product_first ? 24'sd0 : accumulator_x[user]);
    assign sum_y = touched ? slot_y[SLOT] : (product_first ? 24'sd0 : accumulator_y[user]);
    assign count = touched ? slot_count[SLOT] : (product_first ? 10'd0 : tone_count[user]);

    // The first beat of a symbol restarts the sums, so they need no reset
    always_ff @(posedge gclk) begin
      if (close_pending) begin
        accumulator_x[user] <= '0;
        accumulator_y[user] <= '0;
        tone_count[user] <= '0;
      end else if (product_valid) begin
        accumulator_x[user] <= sum_x;
        accumulator_y[user] <= sum_y;
        tone_count[user] <= count;
      end
    end

    always_ff @(posedge gclk) begin
      if (close_accepted) begin
        hold_x[24*user +: 24] <= sum_x;
        hold_y[24*user +: 24] <= sum_y;
        hold_count[10*user +: 10] <= count;
      end
    end
  end

  // Hold pulse
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= close_accepted;
    end
  end

endmodule

// Phase history, slope and table address
module pnc_phase
  import pnc_pkg::USERS;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [3:0]  hold_symbol,
  input  logic [3:0]  hold_slope_shift,
  input  logic [15:0] hold_gap_limit,
  input  logic        ahead_valid,
  input  logic        ahead_has_ptrs,
  input  logic        angle_valid,
  input  logic        angle_has_ptrs,
  input  logic [15:0] angle_theta,
  output logic        phase_valid,
  output logic [15:0] phase_value,
  output logic        quant_valid,
  output logic [7:0]  quant_address
);

  // Stage valids: recall, track, carry, estimate, product, slope, scale, address
  localparam int STAGES = 8;

  logic               gclk;
  logic               busy;
  logic [STAGES-1:0]  stage_valid;
  logic [STAGES-1:0]  stage_valid_next;
  logic               gap_active;

  // Histories
  logic [USERS-1:0]   history_valid;
  logic [15:0]        history_phase [USERS];
  logic [3:0]         history_index [USERS];
  logic signed [15:0] history_slope [USERS];
  logic [15:0]        gap_count [USERS];
  logic [USERS-1:0]   gap_running;
  logic [2:0]         ahead_user;

  // Stage registers
  logic [2:0]         recall_user;
  logic               recall_has_ptrs;
  logic               recall_history_valid;
  logic [3:0]         recall_index;
  logic [15:0]        recall_phase;
  logic signed [15:0] recall_slope;
  logic               recall_gap_ok;
  logic [2:0]         track_user;
  logic               track_has_ptrs;
  logic               track_current;
  logic [3:0]         track_distance;
  logic [15:0]        track_phase;
  logic signed [15:0] track_slope;
  logic [2:0]         carry_user;
  logic               carry_current;
  logic [3:0]         carry_distance;
  logic [15:0]        carry_phase;
  logic [15:0]        carry_forward;
  logic signed [15:0] carry_slope;
  logic [2:0]         estimate_user;
  logic               estimate_has_ptrs;
  logic               estimate_by_delta;
  logic [1:0]         estimate_distance;
  logic signed [15:0] estimate_delta;
  logic signed [15:0] estimate_kept;
  logic [2:0]         product_user;
  logic               product_has_ptrs;
  logic               product_third;
  logic signed [15:0] product_simple;
  logic signed [22:0] product_high;
  logic signed [22:0] product_low;
  logic signed [15:0] slope_value;
  logic signed [16:0] scale_value;
  logic signed [15:0] delta_half;
  logic signed [15:0] delta_quarter;
  logic signed [15:0] third_slope;
  logic signed [16:0] rounded;

  // Root clock gate, kept open while any gap counter runs
  pnc_clock_gate u_cg (
    .clk     (clk),
    .enable  (ahead_valid | busy | gap_active | !rst_n),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  assign stage_valid_next = {stage_valid[STAGES-2:0], ahead_valid};

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      busy <= 1'b0;
      gap_active <= 1'b0;
      ahead_user <= 3'd0;
    end else begin
      stage_valid <= stage_valid_next;
      busy <= |stage_valid_next;
      gap_active <= |gap_running;
      if (ahead_valid) begin
        ahead_user <= ahead_user + 3'd1;
      end
    end
  end

  // Gap counters
  for (genvar user = 0; user < USERS; user++) begin : g_gap
    logic restart;

    assign restart = ahead_valid & ahead_has_ptrs & (ahead_user == 3'(user));

    // Restart at one, because the cycle of the restart already counts
    always_ff @(posedge gclk) begin
      if (!rst_n) begin
        gap_count[user] <= 16'hFFFF;
        gap_running[user] <= 1'b0;
      end else if (restart) begin
        gap_count[user] <= 16'd1;
        gap_running[user] <= 1'b1;
      end else if (gap_running[user]) begin
        gap_count[user] <= gap_count[user] + 16'd1;
        gap_running[user] <= (gap_count[user] != 16'hFFFE);
      end
    end
  end

  // Recall the user's history
  always_ff @(posedge gclk) begin
    if (ahead_valid) begin
      recall_user <= ahead_user;
      recall_has_ptrs <= ahead_has_ptrs;
      recall_history_valid <= history_valid[ahead_user];
      recall_index <= history_index[ahead_user];
      recall_phase <= history_phase[ahead_user];
      recall_slope <= history_slope[ahead_user];
      recall_gap_ok <= gap_count[ahead_user] <= hold_gap_limit;
    end
  end

  // Decide whether the history is current
  always_ff @(posedge gclk) begin
    if (stage_valid[0]) begin
      track_user <= recall_user;
      track_has_ptrs <= recall_has_ptrs;
      track_current <= recall_history_valid & (hold_symbol > recall_index) & recall_gap_ok;
      track_distance <= hold_symbol - recall_index;
      track_phase <= recall_phase;
      track_slope <= recall_slope;
    end
  end

  // Carry the stored phase forward by the stored slope
  always_ff @(posedge gclk) begin
    if (stage_valid[1]) begin
      carry_user <= track_user;
      carry_current <= track_current;
      carry_distance <= track_distance;
      carry_phase <= track_phase;
      carry_slope <= track_slope;
      carry_forward <= track_phase + 16'(track_slope * signed'({1'b0, track_distance}));
    end
  end

  // Phase used and phase difference
  always_ff @(posedge gclk) begin
    if (angle_valid) begin
      if (angle_has_ptrs) begin
        phase_value <= angle_theta;
      end else if (carry_current) begin
        phase_value <= carry_forward;
      end else begin
        phase_value <= 16'd0;
      end
      estimate_user <= carry_user;
      estimate_has_ptrs <= angle_has_ptrs;
      estimate_by_delta <= angle_has_ptrs & carry_current & (carry_distance <= 4'd4);
      estimate_distance <= carry_distance[1:0];
      estimate_delta <= signed'(angle_theta - carry_phase);
      estimate_kept <= (!angle_has_ptrs & carry_current) ? carry_slope : 16'sd0;
    end
  end

  // Scale the difference by the reciprocal of the distance
  assign delta_half = 16'((17'(estimate_delta) + 17'sd1) >>> 1);
  assign delta_quarter = 16'((17'(estimate_delta) + 17'sd2) >>> 2);

  always_ff @(posedge gclk) begin
    if (stage_valid[3]) begin
      product_user <= estimate_user;
      product_has_ptrs <= estimate_has_ptrs;
      product_third <= estimate_by_delta & (estimate_distance == 2'd3);
      product_high <= 23'(estimate_delta) * 23'sd85;
      product_low <= 23'(estimate_delta) * 23'sd86;
      if (!estimate_by_delta) begin
        product_simple <= estimate_kept;
      end else begin
        case (estimate_distance)
          2'd1: product_simple <= estimate_delta;
          2'd2: product_simple <= delta_half;
          default: product_simple <= delta_quarter;
        endcase
      end
    end
  end

  // Round the distance-three product; 21,846 is 85 * 256 + 86
  assign third_slope = 16'(((32'(product_high) <<< 8) + 32'(product_low) + 32'sd32768) >>> 16);

  always_ff @(posedge gclk) begin
    if (stage_valid[4]) begin
      slope_value <= product_third ? third_slope : product_simple;
    end
  end

  // Shift one place short of the slope shift, then round by the last bit
  always_ff @(posedge gclk) begin
    if (stage_valid[5]) begin
      scale_value <= signed'({slope_value, 1'b0}) >>> hold_slope_shift;
    end
  end

  assign rounded = (scale_value >>> 1) + signed'({16'd0, scale_value[0]});

  always_ff @(posedge gclk) begin
    if (stage_valid[STAGES-2]) begin
      if (rounded > 17'sd127) begin
        quant_address <= 8'h7F;
      end else if (rounded < -17'sd128) begin
        quant_address <= 8'h80;
      end else begin
        quant_address <= rounded[7:0];
      end
    end
  end

  assign phase_valid = stage_valid[3];
  assign quant_valid = stage_valid[STAGES-1];

  // Update the history
  for (genvar user = 0; user < USERS; user++) begin : g_history
    always_ff @(posedge gclk) begin
      if (!rst_n) begin
        history_valid[user] <= 1'b0;
      end else if (angle_valid & angle_has_ptrs & (carry_user == 3'(user))) begin
        history_valid[user] <= 1'b1;
      end else if (stage_valid[1] & !track_has_ptrs & !track_current & (track_user == 3'(user))) begin
        history_valid[user] <= 1'b0;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (angle_valid & angle_has_ptrs) begin
      history_phase[carry_user] <= angle_theta;
      history_index[carry_user] <= hold_symbol;
    end
  end

  always_ff @(posedge gclk) begin
    if (stage_valid[4] & product_has_ptrs) begin
      history_slope[product_user] <= product_third ? third_slope : product_simple;
    end
  end

endmodule

// Phase angle of the held PT-RS sums
module pnc_angle (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            hold_valid,
  input  logic [8*24-1:0] hold_x,
  input  logic [8*24-1:0] hold_y,
  input  logic [8*10-1:0] hold_count,
  output logic            ahead_valid,
  output logic            ahead_has_ptrs,
  output logic            angle_valid,
  output logic            angle_has_ptrs,
  output logic [15:0]     angle_theta
);

  localparam int STEPS = 8;
  localparam logic [15:0] ARCTAN [16] = '{
    16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326, 16'd163, 16'd81,
    16'd41, 16'd20, 16'd10, 16'd5, 16'd3, 16'd1, 16'd1, 16'd0
  };

  typedef struct packed {
    logic signed [17:0] x;
    logic signed [17:0] y;
    logic [15:0]        z;
  } point_t;

  // One vectoring iteration, both updates from the values before it
  function automatic point_t vectoring_step(input point_t point, input int step);
    point_t next;
    if (point.y < 0) begin
      next.x = point.x - (point.y >>> step);
      next.y = point.y + (point.x >>> step);
      next.z = point.z - ARCTAN[step];
    end else begin
      next.x = point.x + (point.y >>> step);
      next.y = point.y - (point.x >>> step);
      next.z = point.z + ARCTAN[step];
    end
    return next;
  endfunction

  logic               gclk;
  logic               busy;
  logic               select_busy;
  logic [2:0]         select_user;
  logic [2:0]         user;
  logic signed [23:0] user_x;
  logic signed [23:0] user_y;
  logic               select_valid;
  logic               select_has_ptrs;
  logic signed [23:0] select_x;
  logic signed [23:0] select_y;
  logic [22:0]        select_mask;
  logic               scale_valid;
  logic               scale_has_ptrs;
  logic signed [23:0] scale_x;
  logic signed [23:0] scale_y;
  logic [4:0]         scale_shift;
  logic [4:0]         leading_zeros;
  logic               normal_valid;
  logic               normal_has_ptrs;
  logic signed [15:0] normal_x;
  logic signed [15:0] normal_y;
  logic [STEPS-1:0]   vector_valid;
  logic [STEPS-1:0]   vector_has_ptrs;
  point_t             vector_point [STEPS];
  point_t             start;

  // Root clock gate
  pnc_clock_gate u_cg (
    .clk     (clk),
    .enable  (hold_valid | busy | !rst_n),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // Keep the clock while any stage holds a user
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= hold_valid | select_busy | select_valid | scale_valid | normal_valid | (|vector_valid[STEPS-2:0]);
    end
  end

  // Step through users 0 to 7 after the hold
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      select_busy <= 1'b0;
      select_user <= 3'd0;
    end else if (hold_valid) begin
      select_busy <= 1'b1;
      select_user <= 3'd1;
    end else if (select_busy) begin
      select_busy <= (select_user != 3'd7);
      select_user <= select_user + 3'd1;
    end
  end

  assign user = select_busy ? select_user : 3'd0;

  // Select one user's sums
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= hold_valid | select_busy;
    end
  end

  assign user_x = hold_x[24*user +: 24];
  assign user_y = hold_y[24*user +: 24];

  always_ff @(posedge gclk) begin
    if (hold_valid | select_busy) begin
      select_x <= user_x;
      select_y <= user_y;
      select_has_ptrs <= (hold_count[10*user +: 10] != 10'd0) & ((user_x != 24'sd0) | (user_y != 24'sd0));
      select_mask <= (user_x[23:1] ^ user_x[22:0]) | (user_y[23:1] ^ user_y[22:0]);
    end
  end

  // Count redundant sign bits common to both sums
  always_comb begin
    leading_zeros = 5'd23;
    for (int bit_index = 0; bit_index < 23; bit_index++) begin
      if (select_mask[bit_index]) begin
        leading_zeros = 5'(22 - bit_index);
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      scale_valid <= 1'b0;
    end else begin
      scale_valid <= select_valid;
    end
  end

  always_ff @(posedge gclk) begin
    if (select_valid) begin
      scale_x <= select_x;
      scale_y <= select_y;
      scale_shift <= leading_zeros;
      scale_has_ptrs <= select_has_ptrs;
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      normal_valid <= 1'b0;
    end else begin
      normal_valid <= scale_valid;
    end
  end

  // Shift both sums to at least 14 significant bits
  always_ff @(posedge gclk) begin
    if (scale_valid) begin
      normal_x <= 16'((scale_x <<< scale_shift) >>> 8);
      normal_y <= 16'((scale_y <<< scale_shift) >>> 8);
      normal_has_ptrs <= scale_has_ptrs;
    end
  end

  // Turn into the right half plane
  always_comb begin
    if (normal_x < 0) begin
      start.x = -18'(normal_x);
      start.y = -18'(normal_y);
      start.z = 16'd32768;
    end else begin
      start.x = 18'(normal_x);
      start.y = 18'(normal_y);
      start.z = 16'd0;
    end
  end

  // Vector two iterations a cycle, the first cycle one
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      vector_valid <= '0;
    end else begin
      vector_valid <= {vector_valid[STEPS-2:0], normal_valid};
    end
  end

  always_ff @(posedge gclk) begin
    if (normal_valid) begin
      vector_point[0] <= vectoring_step(start, 0);
      vector_has_ptrs[0] <= normal_has_ptrs;
    end
  end

  // The last iteration adds an arctangent of zero, so it is left out
  for (genvar stage = 1; stage < STEPS; stage++) begin : g_vector
    always_ff @(posedge gclk) begin
      if (vector_valid[stage-1]) begin
        vector_point[stage] <= vectoring_step(vectoring_step(vector_point[stage-1], 2*stage - 1), 2*stage);
        vector_has_ptrs[stage] <= vector_has_ptrs[stage-1];
      end
    end
  end

  // Outputs
  assign ahead_valid = vector_valid[4];
  assign ahead_has_ptrs = vector_has_ptrs[4];
  assign angle_valid = vector_valid[STEPS-1];
  assign angle_has_ptrs = vector_has_ptrs[STEPS-1];
  assign angle_theta = vector_point[STEPS-1].z;

endmodule

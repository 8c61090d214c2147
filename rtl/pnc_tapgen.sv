// Tap generator and tap store
module pnc_tapgen
  import pnc_pkg::USERS;
#(
  parameter int NUM_TAPS = 3
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic                           phase_valid,
  input  logic [15:0]                    phase_value,
  input  logic                           quant_valid,
  input  logic [7:0]                     quant_address,
  input  logic                           table_request,
  input  logic                           table_write,
  input  logic [7:0]                     table_address,
  input  logic [127:0]                   table_write_data,
  output logic                           table_done,
  output logic [127:0]                   table_read_data,
  output logic [2*8*NUM_TAPS*28-1:0]     tap_store,
  output logic                           tap_written,
  output logic [2:0]                     tap_user,
  output logic                           tap_set
);

  localparam int LEFT = NUM_TAPS / 2;
  localparam int STEPS = 7;
  localparam logic [15:0] ARCTAN [16] = '{
    16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326, 16'd163, 16'd81,
    16'd41, 16'd20, 16'd10, 16'd5, 16'd3, 16'd1, 16'd1, 16'd0
  };

  typedef struct packed {
    logic signed [17:0] x;
    logic signed [17:0] y;
    logic signed [17:0] z;
  } point_t;

  // One rotation iteration, both updates from the values before it
  function automatic point_t rotation_step(input point_t point, input int step);
    point_t next;
    if (point.z >= 0) begin
      next.x = point.x - (point.y >>> step);
      next.y = point.y + (point.x >>> step);
      next.z = point.z - 18'(ARCTAN[step]);
    end else begin
      next.x = point.x + (point.y >>> step);
      next.y = point.y - (point.x >>> step);
      next.z = point.z + 18'(ARCTAN[step]);
    end
    return next;
  endfunction

  // Point after the first iterations from x = 19,898, y = 0; bit i set where z >= 0
  function automatic logic [35:0] start_point(input int count, input int directions);
    logic signed [17:0] x;
    logic signed [17:0] y;
    logic signed [17:0] x_next;
    x = 18'sd19898;
    y = 18'sd0;
    for (int step = 0; step < count; step++) begin
      if (directions[step]) begin
        x_next = x - (y >>> step);
        y = y + (x >>> step);
      end else begin
        x_next = x + (y >>> step);
        y = y - (x >>> step);
      end
      x = x_next;
    end
    return {x, y};
  endfunction

  // Angle taken by the first iterations
  function automatic logic signed [17:0] start_angle(input int count, input int directions);
    logic signed [17:0] angle;
    angle = 18'sd0;
    for (int step = 0; step < count; step++) begin
      angle = directions[step] ? angle - 18'(ARCTAN[step]) : angle + 18'(ARCTAN[step]);
    end
    return angle;
  endfunction

  localparam logic [35:0] START_POINT [8] = '{
    start_point(3, 0), start_point(3, 1), start_point(3, 2), start_point(3, 3),
    start_point(3, 4), start_point(3, 5), start_point(3, 6), start_point(3, 7)
  };
  localparam logic signed [17:0] OFFSET_ONE [2] = '{start_angle(1, 0), start_angle(1, 1)};
  localparam logic signed [17:0] OFFSET_TWO [4] = '{
    start_angle(2, 0), start_angle(2, 1), start_angle(2, 2), start_angle(2, 3)
  };
  localparam logic signed [17:0] OFFSET_THREE [8] = '{
    start_angle(3, 0), start_angle(3, 1), start_angle(3, 2), start_angle(3, 3),
    start_angle(3, 4), start_angle(3, 5), start_angle(3, 6), start_angle(3, 7)
  };

  logic               gclk;
  logic               busy;

  // Sine and cosine
  logic               negate;
  logic signed [17:0] angle_zero;
  logic signed [17:0] angle_two [2];
  logic signed [17:0] angle_three [4];
  logic               positive_zero;
  logic               positive_one;
  logic               positive_two;
  logic [2:0]         positive;
  point_t             first_point;
  logic signed [17:0] last_x;
  logic signed [17:0] last_y;
  logic [STEPS-1:0]   rotate_valid;
  logic [STEPS-1:0]   rotate_valid_next;
  logic [STEPS-2:0]   rotate_negate;
  point_t             rotate_point [STEPS-1];
  logic signed [13:0] cosine;
  logic signed [13:0] sine;

  // Table port
  logic               table_served;
  logic               table_issue;
  logic               ram_ce;
  logic               ram_we;
  logic [7:0]         ram_address;
  logic [127:0]       ram_read_data;
  logic               access_lookup;
  logic               access_table;
  logic               access_read;
  logic               capture_lookup;
  logic               capture_table;
  logic               capture_read;

  // Taps
  logic               product_valid;
  logic signed [25:0] cosine_i [NUM_TAPS];
  logic signed [25:0] cosine_q [NUM_TAPS];
  logic signed [25:0] sine_i [NUM_TAPS];
  logic signed [25:0] sine_q [NUM_TAPS];
  logic [27:0]        tap_value [NUM_TAPS];

  // Root clock gate
  pnc_clock_gate u_cg (
    .clk     (clk),
    .enable  (phase_valid | quant_valid | busy | table_request | table_served | !rst_n),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  assign rotate_valid_next = {rotate_valid[STEPS-2:0], phase_valid};

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= (|rotate_valid_next) | rotate_valid[STEPS-1] | product_valid | quant_valid | table_issue
            | ram_ce | access_lookup | access_table | capture_lookup | capture_table;
    end
  end

  // Fold the phase into -90 to +90 degrees
  assign negate = phase_value[15] ^ phase_value[14];
  assign angle_zero = 18'(signed'({phase_value[15] ^ negate, phase_value[14:0]}));

  // Resolve the first three directions from all sums of their arctangents, so one carry chain remains
  assign positive_zero = angle_zero >= 0;
  assign positive_one = (angle_zero + OFFSET_ONE[positive_zero]) >= 0;

  for (genvar second = 0; second < 2; second++) begin : g_two
    assign angle_two[second] = angle_zero + OFFSET_TWO[{1'(second), positive_zero}];
    for (genvar third = 0; third < 2; third++) begin : g_three
      assign angle_three[2*third + second] = angle_zero + OFFSET_THREE[{1'(third), 1'(second), positive_zero}];
    end
  end

  assign positive_two = angle_two[positive_one] >= 0;
  assign positive = {positive_two, positive_one, positive_zero};
  assign first_point.x = START_POINT[positive][35:18];
  assign first_point.y = START_POINT[positive][17:0];
  assign first_point.z = angle_three[{positive_two, positive_one}];

  // Rotate two iterations a cycle
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      rotate_valid <= '0;
    end else begin
      rotate_valid <= rotate_valid_next;
    end
  end

  always_ff @(posedge gclk) begin
    if (phase_valid) begin
      rotate_point[0] <= first_point;
      rotate_negate[0] <= negate;
    end
  end

  for (genvar stage = 1; stage < STEPS - 1; stage++) begin : g_rotate
    always_ff @(posedge gclk) begin
      if (rotate_valid[stage-1]) begin
        rotate_point[stage] <= rotation_step(rotation_step(rotate_point[stage-1], 2*stage + 1), 2*stage + 2);
        rotate_negate[stage] <= rotate_negate[stage-1];
      end
    end
  end

  // Last iteration, then round and negate; -rnd(v, 3) equals rnd(~v, 3) here
  always_comb begin
    if (rotate_point[STEPS-2].z >= 0) begin
      last_x = rotate_point[STEPS-2].x - (rotate_point[STEPS-2].y >>> 13);
      last_y = rotate_point[STEPS-2].y + (rotate_point[STEPS-2].x >>> 13);
    end else begin
      last_x = rotate_point[STEPS-2].x + (rotate_point[STEPS-2].y >>> 13);
      last_y = rotate_point[STEPS-2].y - (rotate_point[STEPS-2].x >>> 13);
    end
  end

  always_ff @(posedge gclk) begin
    if (rotate_valid[STEPS-2]) begin
      cosine <= 14'(((last_x ^ {18{rotate_negate[STEPS-2]}}) + 18'sd4) >>> 3);
      sine <= 14'(((last_y ^ {18{rotate_negate[STEPS-2]}}) + 18'sd4) >>> 3);
    end
  end

  // Table arbitration: lookups first, fabric accesses in free cycles
  assign table_issue = table_request & !table_served & !quant_valid;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      table_served <= 1'b0;
      ram_ce <= 1'b0;
      ram_we <= 1'b0;
      access_lookup <= 1'b0;
      access_table <= 1'b0;
      capture_lookup <= 1'b0;
      capture_table <= 1'b0;
      table_done <= 1'b0;
    end else begin
      if (table_issue) begin
        table_served <= 1'b1;
      end else if (!table_request) begin
        table_served <= 1'b0;
      end
      ram_ce <= quant_valid | table_issue;
      ram_we <= table_issue & table_write;
      access_lookup <= quant_valid;
      access_table <= table_issue;
      capture_lookup <= access_lookup;
      capture_table <= access_table;
      table_done <= capture_table;
    end
  end

  always_ff @(posedge gclk) begin
    if (quant_valid) begin
      ram_address <= quant_address;
    end else if (table_issue) begin
      ram_address <= table_address;
    end
  end

  always_ff @(posedge gclk) begin
    if (table_issue) begin
      access_read <= !table_write;
    end
    if (access_table) begin
      capture_read <= access_read;
    end
  end

  // Write data comes straight from the crossing's held register, stable while the request is high
  pnc_sram_256x128 u_table (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_address),
    .wdata (table_write_data),
    .rdata (ram_read_data)
  );

  // Capture read data for lookups and fabric reads alike
  always_ff @(posedge gclk) begin
    if (capture_lookup | (capture_table & capture_read)) begin
      table_read_data <= ram_read_data;
    end
  end

  // Tap products
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      tap_written <= 1'b0;
    end else begin
      product_valid <= rotate_valid[STEPS-1];
      tap_written <= product_valid;
    end
  end

  for (genvar tap = 0; tap < NUM_TAPS; tap++) begin : g_tap
    localparam int FIELD = 24 * (tap - LEFT + 2);
    logic signed [11:0] coefficient_i;
    logic signed [11:0] coefficient_q;
    logic signed [16:0] rounded_i;
    logic signed [16:0] rounded_q;

    assign coefficient_i = table_read_data[FIELD +: 12];
    assign coefficient_q = table_read_data[FIELD + 12 +: 12];

    always_ff @(posedge gclk) begin
      if (rotate_valid[STEPS-1]) begin
        cosine_i[tap] <= cosine * coefficient_i;
        cosine_q[tap] <= cosine * coefficient_q;
        sine_i[tap] <= sine * coefficient_i;
        sine_q[tap] <= sine * coefficient_q;
      end
    end

    // Round half up by 10 bits and saturate to 14
    assign rounded_i = 17'((27'(cosine_i[tap]) + 27'(sine_q[tap]) + 27'sd512) >>> 10);
    assign rounded_q = 17'((27'(cosine_q[tap]) - 27'(sine_i[tap]) + 27'sd512) >>> 10);

    always_ff @(posedge gclk) begin
      if (product_valid) begin
        if (rounded_i > 17'sd8191) begin
          tap_value[tap][13:0] <= 14'h1FFF;
        end else if (rounded_i < -17'sd8192) begin
          tap_value[tap][13:0] <= 14'h2000;
        end else begin
          tap_value[tap][13:0] <= rounded_i[13:0];
        end
        if (rounded_q > 17'sd8191) begin
          tap_value[tap][27:14] <= 14'h1FFF;
        end else if (rounded_q < -17'sd8192) begin
          tap_value[tap][27:14] <= 14'h2000;
        end else begin
          tap_value[tap][27:14] <= rounded_q[13:0];
        end
      end
    end
  end

  // Tap store, one set written while the lanes read the other
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      tap_user <= 3'd0;
      tap_set <= 1'b0;
    end else if (tap_written) begin
      tap_user <= tap_user + 3'd1;
      if (tap_user == 3'd7) begin
        tap_set <= !tap_set;
      end
    end
  end

  for (genvar set = 0; set < 2; set++) begin : g_set
    for (genvar user = 0; user < USERS; user++) begin : g_user
      for (genvar tap = 0; tap < NUM_TAPS; tap++) begin : g_tap
        always_ff @(posedge gclk) begin
          if (tap_written & (tap_set == 1'(set)) & (tap_user == 3'(user))) begin
            tap_store[((set*USERS + user)*NUM_TAPS + tap)*28 +: 28] <= tap_value[tap];
          end
        end
      end
    end
  end

endmodule

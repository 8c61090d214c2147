// Correction lane
module pnc_lane
  import pnc_pkg::*;
#(
  parameter int NUM_TAPS = 3,
  parameter int LANE = 0
) (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,

  // Schedule
  input  logic                                   seq_valid,
  input  logic                                   seq_start,
  input  logic                                   seq_first_word,
  input  logic [1:0]                             seq_user,
  input  logic [2:0]                             seq_index,
  input  logic                                   seq_set,

  // Buffer word and taps
  input  logic [119:0]                           read_word,
  input  logic [2*USERS*NUM_TAPS*2*TAP_BITS-1:0] tap_store,

  // Corrected RE, LANE_STAGES cycles after the schedule
  output logic [2*RE_BITS-1:0]                   lane_data
);

  localparam int TAIL = NUM_TAPS - 1;
  localparam int WINDOW = TAIL + RES_PER_WORD;
  localparam int RE_WIDTH = 2 * RE_BITS;
  localparam int TAP_WIDTH = 2 * TAP_BITS;
  localparam int HALF_BITS = TAP_BITS + 6;
  localparam int PRODUCT_BITS = TAP_BITS + RE_BITS + 1;
  localparam int SUM_BITS = PRODUCT_BITS + $clog2(NUM_TAPS) + 1;
  localparam int ROUNDED_BITS = SUM_BITS - RE_BITS;

  logic gclk;
  logic [4:1] stage_valid;

  // Stage 1: word window
  logic [TAIL-1:0][RE_WIDTH-1:0]     tail [4];
  logic [WINDOW-1:0][RE_WIDTH-1:0]   window;
  logic                              load;
  logic                              load_taps;
  logic [2:0]                        index;
  logic [1:0]                        tap_user;
  logic                              tap_set;

  // Stage 2: Booth digits of the samples, and taps
  logic [NUM_TAPS-1:0][RE_WIDTH-1:0]    selected;
  logic [NUM_TAPS-1:0][1:0][5:0][2:0]   digit;
  logic [NUM_TAPS-1:0][TAP_WIDTH-1:0]   tap;

  // Stages 3 to 5: products, sum and rounding
  logic signed [HALF_BITS-1:0]       part [NUM_TAPS][8];
  logic signed [PRODUCT_BITS-1:0]    product_real [NUM_TAPS];
  logic signed [PRODUCT_BITS-1:0]    product_imag [NUM_TAPS];
  logic signed [SUM_BITS-1:0]        sum_real;
  logic signed [SUM_BITS-1:0]        sum_imag;
  logic signed [ROUNDED_BITS-1:0]    rounded_real;
  logic signed [ROUNDED_BITS-1:0]    rounded_imag;

  // Recode a component into radix-4 Booth digits {negative, double, single}, low digit first
  function automatic logic [5:0][2:0] booth_digits(input logic [RE_BITS-1:0] value);
    logic [RE_BITS:0] bits;
    bits = {value, 1'b0};
    for (int j = 0; j < 6; j++) begin
      booth_digits[j][2] = bits[2*j + 2];
      booth_digits[j][1] = (bits[2*j + 2] & !bits[2*j + 1] & !bits[2*j])
                         | (!bits[2*j + 2] & bits[2*j + 1] & bits[2*j]);
      booth_digits[j][0] = bits[2*j + 1] ^ bits[2*j];
    end
  endfunction

  // Tap times three Booth digits, with the negations completed by the low correction bits
  function automatic logic signed [HALF_BITS-1:0] booth_product(
    input logic [2:0][2:0]     digits,
    input logic [TAP_BITS-1:0] tap_value
  );
    logic [HALF_BITS-1:0]    wide;
    logic [2:0][HALF_BITS-1:0] row;
    logic [HALF_BITS-1:0]    correction;
    wide = HALF_BITS'($signed(tap_value));
    correction = '0;
    for (int j = 0; j < 3; j++) begin
      row[j] = digits[j][0] ? wide : (digits[j][1] ? (wide << 1) : '0);
      row[j] = digits[j][2] ? ~row[j] : row[j];
      correction[2*j] = digits[j][2];
    end
    return $signed(row[0] + (row[1] << 2) + (row[2] << 4) + correction);
  endfunction

  // Join the two halves of a product
  function automatic logic signed [PRODUCT_BITS-1:0] join_halves(
    input logic signed [HALF_BITS-1:0] high,
    input logic signed [HALF_BITS-1:0] low
  );
    return (PRODUCT_BITS'(high) <<< 6) + PRODUCT_BITS'(low);
  endfunction

  // Clamp a rounded sum to twelve bits
  function automatic logic [RE_BITS-1:0] saturate(input logic signed [ROUNDED_BITS-1:0] value);
    logic [ROUNDED_BITS-RE_BITS:0] top;
    top = value[ROUNDED_BITS-1:RE_BITS-1];
    if ((top == '0) || (top == '1)) begin
      return value[RE_BITS-1:0];
    end
    return value[ROUNDED_BITS-1] ? {1'b1, {(RE_BITS-1){1'b0}}} : {1'b0, {(RE_BITS-1){1'b1}}};
  endfunction

  pnc_clock_gate u_cg (
    .clk(clk),
    .enable(seq_valid | (|stage_valid) | !rst_n),
    .scan_en(scan_en),
    .gclk(gclk)
  );

  assign load = seq_valid & seq_start;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      load_taps <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[3:1], seq_valid};
      load_taps <= load;
    end
  end

  // Load the window at a group start, behind the user's tail or zeros at the band edge
  always_ff @(posedge gclk) begin
    if (load) begin
      for (int t = 0; t < TAIL; t++) begin
        window[t] <= seq_first_word ? '0 : tail[seq_user][t];
      end
      for (int j = 0; j < RES_PER_WORD; j++) begin
        window[TAIL + j] <= read_word[j*RE_WIDTH +: RE_WIDTH];
      end
    end
  end

  // Keep the last REs of each user's word
  always_ff @(posedge gclk) begin
    for (int u = 0; u < 4; u++) begin
      if (load & (seq_user == 2'(u))) begin
        for (int t = 0; t < TAIL; t++) begin
          tail[u][t] <= read_word[(RES_PER_WORD - TAIL + t)*RE_WIDTH +: RE_WIDTH];
        end
      end
    end
  end

  always_ff @(posedge gclk) begin
    index <= seq_index;
    if (load) begin
      tap_user <= seq_user;
      tap_set <= seq_set;
    end
  end

  // Select the samples around the RE
  always_comb begin
    for (int m = 0; m < NUM_TAPS; m++) begin
      case (index)
        3'd1: selected[m] = window[m + 1];
        3'd2: selected[m] = window[m + 2];
        3'd3: selected[m] = window[m + 3];
        3'd4: selected[m] = window[m + 4];
        default: selected[m] = window[m];
      endcase
    end
  end

  // Take the group's taps from the store, tap -L first
  always_ff @(posedge gclk) begin
    for (int m = 0; m < NUM_TAPS; m++) begin
      digit[m][0] <= booth_digits(selected[m][RE_BITS-1:0]);
      digit[m][1] <= booth_digits(selected[m][RE_WIDTH-1:RE_BITS]);
    end
    if (load_taps) begin
      for (int m = 0; m < NUM_TAPS; m++) begin
        tap[m] <= tap_store[((int'(tap_set) * USERS + 2 * int'(tap_user) + LANE) * NUM_TAPS + m) * TAP_WIDTH +: TAP_WIDTH];
      end
    end
  end

  // Form partial products, each half a sum of three Booth rows
  always_ff @(posedge gclk) begin
    for (int m = 0; m < NUM_TAPS; m++) begin
      part[m][0] <= booth_product(digit[m][0][5:3], tap[m][TAP_BITS-1:0]);
      part[m][1] <= booth_product(digit[m][0][2:0], tap[m][TAP_BITS-1:0]);
      part[m][2] <= booth_product(digit[m][1][5:3], tap[m][TAP_WIDTH-1:TAP_BITS]);
      part[m][3] <= booth_product(digit[m][1][2:0], tap[m][TAP_WIDTH-1:TAP_BITS]);
      part[m][4] <= booth_product(digit[m][1][5:3], tap[m][TAP_BITS-1:0]);
      part[m][5] <= booth_product(digit[m][1][2:0], tap[m][TAP_BITS-1:0]);
      part[m][6] <= booth_product(digit[m][0][5:3], tap[m][TAP_WIDTH-1:TAP_BITS]);
      part[m][7] <= booth_product(digit[m][0][2:0], tap[m][TAP_WIDTH-1:TAP_BITS]);
    end
  end

  // Complete each complex product
  always_ff @(posedge gclk) begin
    for (int m = 0; m < NUM_TAPS; m++) begin
      product_real[m] <= join_halves(part[m][0], part[m][1]) - join_halves(part[m][2], part[m][3]);
      product_imag[m] <= join_halves(part[m][4], part[m][5]) + join_halves(part[m][6], part[m][7]);
    end
  end

  // Sum the taps and round half up
  always_comb begin
    sum_real = SUM_BITS'(1 << (RE_BITS - 1));
    sum_imag = SUM_BITS'(1 << (RE_BITS - 1));
    for (int m = 0; m < NUM_TAPS; m++) begin
      sum_real = sum_real + SUM_BITS'(product_real[m]);
      sum_imag = sum_imag + SUM_BITS'(product_imag[m]);
    end
  end

  always_ff @(posedge gclk) begin
    rounded_real <= sum_real[SUM_BITS-1:RE_BITS];
    rounded_imag <= sum_imag[SUM_BITS-1:RE_BITS];
  end

  assign lane_data = {saturate(rounded_imag), saturate(rounded_real)};

endmodule

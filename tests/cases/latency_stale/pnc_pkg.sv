// Sawatch-PNC constants with a LATENCY that no netlist has
package pnc_pkg;

  // Symbol geometry
  localparam int SUBCARRIERS = 792;
  localparam int USERS = 8;
  localparam int BEATS_PER_SYMBOL = 3168;
  localparam int RES_PER_WORD = 5;
  localparam int WORDS_PER_SYMBOL = 159;
  localparam int RING_WORDS = 192;
  localparam int LANE_WORDS = 768;

  // Number formats
  localparam int RE_BITS = 12;
  localparam int TAP_BITS = 14;
  localparam int COEF_BITS = 12;
  localparam int ANGLE_BITS = 16;

  // Register defaults
  localparam logic [31:0] ID_VALUE = 32'h504E_4301;
  localparam logic [3:0] SLOPE_SHIFT_RESET = 4'd4;
  localparam logic [15:0] GAP_LIMIT_RESET = 16'd42700;

  // Estimation-to-correction latency in clk cycles, for users 0 and 1
  localparam int LATENCY = 34;

  // Lane register stages between the schedule and the output register
  localparam int LANE_STAGES = 5;

endpackage

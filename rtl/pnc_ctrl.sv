// Lane sequencer
module pnc_ctrl
  import pnc_pkg::*;
#(
  parameter int NUM_TAPS = 3
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  // Accepted symbols
  input  logic       sym_valid,
  input  logic [7:0] sym_base,
  input  logic [3:0] sym_index,
  output logic [7:0] read_pointer,

  // Tap store writes
  input  logic       tap_written,
  input  logic [2:0] tap_user,
  input  logic       tap_set,

  // Buffer reads
  output logic       read_valid,
  output logic [9:0] read_address,

  // Schedule for both lanes and the output stage
  output logic       seq_valid,
  output logic       seq_start,
  output logic       seq_first_word,
  output logic [1:0] seq_user,
  output logic [2:0] seq_index,
  output logic       seq_set,
  output logic [9:0] seq_subcarrier,
  output logic [3:0] seq_symbol,
  output logic       seq_first_beat,
  output logic       seq_last_beat
);

  localparam int L = NUM_TAPS / 2;
  localparam int R = NUM_TAPS - 1 - L;
  localparam logic [2:0] FIRST_GROUP_START = 3'(R);
  localparam logic [2:0] FIRST_GROUP_REST = 3'(RES_PER_WORD - 1 - R);
  localparam logic [2:0] LAST_GROUP_REST = 3'(R + 1);
  localparam logic [2:0] GROUP_REST = 3'(RES_PER_WORD - 1);
  localparam logic [7:0] LAST_WORD = 8'(WORDS_PER_SYMBOL - 1);
  localparam logic [7:0] LAST_POSITION = 8'(RING_WORDS - 1);

  logic gclk;

  // Symbol queue
  logic [12:0] queue_entry [2];
  logic        queue_head;
  logic        queue_tail;
  logic [1:0]  queue_count;
  logic        accepted_set;
  logic [7:0]  head_base;
  logic [3:0]  head_index;
  logic        head_set;

  // Read side
  logic        read_busy;
  logic [1:0]  read_user;
  logic [7:0]  read_word;
  logic [7:0]  read_position;
  logic        read_set;
  logic [3:0]  read_symbol;
  logic [1:0]  since_read;
  logic        armed;
  logic        prefetch;
  logic        fetch;
  logic        issue;

  // Taps written per set
  logic [1:0]  taps_ready;
  logic        taps_arriving;
  logic        start;

  // Schedule state beside the outputs
  logic [7:0]  word;
  logic [2:0]  rest;
  logic        final_word;
  logic        final_group;
  logic [9:0]  group_subcarrier;

  // Next schedule state
  logic        next_valid;
  logic        next_start;
  logic        next_first_word;
  logic [1:0]  next_user;
  logic [2:0]  next_index;
  logic [9:0]  next_subcarrier;
  logic [9:0]  next_group_subcarrier;
  logic [7:0]  next_word;
  logic [2:0]  next_rest;
  logic        next_final_word;
  logic        next_final_group;

  pnc_clock_gate u_cg (
    .clk(clk),
    .enable(sym_valid | tap_written | (|queue_count) | read_busy | read_valid | seq_valid
            | armed | (since_read != 2'd3) | !rst_n),
    .scan_en(scan_en),
    .gclk(gclk)
  );

  // Queue accepted symbols with their tap set
  always_ff @(posedge gclk) begin
    if (sym_valid) begin
      queue_entry[queue_tail] <= {accepted_set, sym_index, sym_base};
    end
  end

  assign {head_set, head_index, head_base} = queue_entry[queue_head];

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      queue_head <= 1'b0;
      queue_tail <= 1'b0;
      queue_count <= 2'd0;
      accepted_set <= 1'b0;
    end else begin
      if (sym_valid) begin
        queue_tail <= !queue_tail;
        accepted_set <= !accepted_set;
      end
      if (prefetch) begin
        queue_head <= !queue_head;
      end
      queue_count <= queue_count + {1'b0, sym_valid} - {1'b0, prefetch};
    end
  end

  // Track user 1's taps, which gate the start of a symbol
  // The start takes the tap_written pulse itself, not only the flag it sets, because at the full input rate
  // the taps of the next symbol arrive in the cycle of the last RE of the previous one.
  assign taps_arriving = tap_written & (tap_user == 3'd1) & (tap_set == read_set);
  assign start = armed & since_read[1] & (taps_ready[read_set] | taps_arriving)
               & (!seq_valid | seq_last_beat);

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      taps_ready <= 2'b00;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (start & (read_set == 1'(s))) begin
          taps_ready[s] <= 1'b0;
        end else if (tap_written & (tap_user == 3'd1) & (tap_set == 1'(s))) begin
          taps_ready[s] <= 1'b1;
        end
      end
    end
  end

  // Step through groups, users and REs
  always_comb begin
    next_valid = 1'b0;
    next_start = 1'b0;
    next_first_word = seq_first_word;
    next_user = seq_user;
    next_index = seq_index;
    next_subcarrier = seq_subcarrier;
    next_group_subcarrier = group_subcarrier;
    next_word = word;
    next_rest = rest;
    next_final_word = final_word;
    next_final_group = final_group;
    if (start) begin
      next_valid = 1'b1;
      next_start = 1'b1;
      next_first_word = 1'b1;
      next_user = 2'd0;
      next_index = FIRST_GROUP_START;
      next_subcarrier = 10'd0;
      next_group_subcarrier = 10'd0;
      next_word = 8'd0;
      next_rest = FIRST_GROUP_REST;
      next_final_word = 1'b0;
      next_final_group = 1'b0;
    end else if (seq_valid & !seq_last_beat) begin
      next_valid = 1'b1;
      if (rest != 3'd0) begin
        next_index = seq_index + 3'd1;
        next_subcarrier = seq_subcarrier + 10'd1;
        next_rest = rest - 3'd1;
      end else if (seq_user == 2'd3) begin
        next_start = 1'b1;
        next_first_word = 1'b0;
        next_user = 2'd0;
        next_index = 3'd0;
        next_subcarrier = seq_subcarrier + 10'd1;
        next_group_subcarrier = seq_subcarrier + 10'd1;
        next_word = word + 8'd1;
        next_final_word = (word == LAST_WORD - 8'd1);
        next_rest = next_final_word ? LAST_GROUP_REST : GROUP_REST;
      end else begin
        next_start = 1'b1;
        next_user = seq_user + 2'd1;
        next_index = seq_first_word ? FIRST_GROUP_START : 3'd0;
        next_subcarrier = group_subcarrier;
        next_rest = seq_first_word ? FIRST_GROUP_REST : (final_word ? LAST_GROUP_REST : GROUP_REST);
        next_final_group = final_word & (seq_user == 2'd2);
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      seq_valid <= 1'b0;
      seq_start <= 1'b0;
      seq_first_beat <= 1'b0;
      seq_last_beat <= 1'b0;
    end else begin
      seq_valid <= next_valid;
      seq_start <= next_start;
      seq_first_beat <= start;
      seq_last_beat <= next_valid & next_final_group & (next_rest == 3'd0);
    end
  end

  always_ff @(posedge gclk) begin
    seq_first_word <= next_first_word;
    seq_user <= next_user;
    seq_index <= next_index;
    seq_subcarrier <= next_subcarrier;
    group_subcarrier <= next_group_subcarrier;
    word <= next_word;
    rest <= next_rest;
    final_word <= next_final_word;
    final_group <= next_final_group;
    if (start) begin
      seq_set <= read_set;
      seq_symbol <= read_symbol;
    end
  end

  // Fetch a symbol's first word as soon as the previous symbol's reads are done and spaced
  assign prefetch = !read_busy & (queue_count != 2'd0) & since_read[1];

  // Fetch the next group's word three cycles before that group starts
  assign fetch = read_busy & next_valid & (next_rest == 3'd2) & !next_final_group;

  assign issue = prefetch | fetch;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_busy <= 1'b0;
      read_user <= 2'd0;
      read_word <= 8'd0;
      read_position <= 8'd0;
      since_read <= 2'd3;
      armed <= 1'b0;
    end else begin
      read_valid <= issue;
      if (issue) begin
        since_read <= 2'd0;
      end else if (since_read != 2'd3) begin
        since_read <= since_read + 2'd1;
      end
      if (prefetch) begin
        armed <= 1'b1;
      end else if (start) begin
        armed <= 1'b0;
      end
      if (prefetch) begin
        read_busy <= 1'b1;
        read_user <= 2'd1;
        read_word <= 8'd0;
        read_position <= head_base;
      end else if (fetch) begin
        if (read_user == 2'd3) begin
          read_user <= 2'd0;
          read_word <= read_word + 8'd1;
          read_position <= (read_position == LAST_POSITION) ? 8'd0 : read_position + 8'd1;
          read_busy <= (read_word != LAST_WORD);
        end else begin
          read_user <= read_user + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (prefetch) begin
      read_set <= head_set;
      read_symbol <= head_index;
      read_address <= {2'd0, head_base};
    end else if (fetch) begin
      read_address <= 10'(read_user) * 10'(RING_WORDS) + 10'(read_position);
    end
  end

  assign read_pointer = read_position;

endmodule

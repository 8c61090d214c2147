// Symbol buffer writer
module pnc_writer
  import pnc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // Input stage
  input  logic              beat_valid,
  input  logic [47:0]       beat_data,
  input  logic [11:0]       beat_count,
  input  logic              beat_first,
  input  logic              close_valid,
  input  logic              close_accept,
  input  logic [3:0]        close_symbol,
  output logic              writer_full,

  // Write queue heads, one a lane
  output logic [1:0]        wq_valid,
  output logic [1:0][9:0]   wq_addr,
  output logic [1:0][119:0] wq_data,
  input  logic [1:0]        wq_take,

  // Accepted symbols
  output logic              sym_valid,
  output logic [7:0]        sym_base,
  output logic [3:0]        sym_index,
  input  logic [7:0]        read_pointer
);

  localparam int RE_WIDTH = 2 * RE_BITS;
  localparam int WORD_BITS = RES_PER_WORD * RE_WIDTH;
  localparam int QUEUE_DEPTH = 4;
  localparam logic [7:0] LAST_POSITION = 8'(RING_WORDS - 1);
  localparam logic [9:0] LAST_SUBCARRIER = 10'(SUBCARRIERS - 1);

  logic gclk;

  // Packing state
  logic [2:0]                   slot;
  logic [2:0]                   slot_now;
  logic [1:0]                   user;
  logic [7:0]                   position;
  logic [7:0]                   position_next;
  logic [7:0]                   base;
  logic [RE_WIDTH-1:0]          packing [2][4][4];
  logic                         word_done;
  logic                         word_advance;
  logic [9:0]                   word_address;
  logic [1:0][WORD_BITS-1:0]    word;

  // Write queues
  logic [WORD_BITS-1:0]         queue_data [2][QUEUE_DEPTH];
  logic [9:0]                   queue_address [2][QUEUE_DEPTH];
  logic [1:0][1:0]              queue_head;
  logic [1:0][1:0]              queue_tail;
  logic [1:0][2:0]              queue_count;
  logic [1:0][2:0]              queue_count_next;
  logic                         ring_full;

  // Clock only while beats, closes or queued words are present
  pnc_clock_gate u_cg (
    .clk(clk),
    .enable(beat_valid | close_valid | (|wq_valid) | sym_valid | writer_full | !rst_n),
    .scan_en(scan_en),
    .gclk(gclk)
  );

  // Locate the RE in its word
  assign user = beat_count[1:0];
  assign slot_now = beat_first ? 3'd0 : slot;
  assign word_done = beat_valid
                   & ((slot_now == 3'd4) | (beat_count[11:2] == LAST_SUBCARRIER));
  assign word_advance = beat_valid & (slot_now == 3'd4) & (user == 2'd3);
  assign word_address = 10'(user) * 10'(RING_WORDS) + 10'(position);

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      slot <= 3'd0;
    end else if (beat_valid) begin
      if (user == 2'd3) begin
        slot <= (slot_now == 3'd4) ? 3'd0 : slot_now + 3'd1;
      end else begin
        slot <= slot_now;
      end
    end
  end

  // Hold the first four REs of each user's word
  always_ff @(posedge gclk) begin
    for (int lane = 0; lane < 2; lane++) begin
      for (int u = 0; u < 4; u++) begin
        for (int j = 0; j < 4; j++) begin
          if (beat_valid & (user == 2'(u)) & (slot_now == 3'(j))) begin
            packing[lane][u][j] <= beat_data[lane*RE_WIDTH +: RE_WIDTH];
          end
        end
      end
    end
  end

  // Complete a word, zero-filled past the last subcarrier
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      word[lane] = '0;
      word[lane][0 +: RE_WIDTH] = packing[lane][user][0];
      if (slot_now == 3'd4) begin
        word[lane][1*RE_WIDTH +: RE_WIDTH] = packing[lane][user][1];
        word[lane][2*RE_WIDTH +: RE_WIDTH] = packing[lane][user][2];
        word[lane][3*RE_WIDTH +: RE_WIDTH] = packing[lane][user][3];
        word[lane][4*RE_WIDTH +: RE_WIDTH] = beat_data[lane*RE_WIDTH +: RE_WIDTH];
      end else begin
        word[lane][1*RE_WIDTH +: RE_WIDTH] = beat_data[lane*RE_WIDTH +: RE_WIDTH];
      end
    end
  end

  // Advance the ring position, rewind on a drop
  always_comb begin
    position_next = position;
    if (close_valid) begin
      position_next = close_accept ? ((position == LAST_POSITION) ? 8'd0 : position + 8'd1) : base;
    end else if (word_advance) begin
      position_next = (position == LAST_POSITION) ? 8'd0 : position + 8'd1;
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      position <= 8'd0;
      base <= 8'd0;
    end else begin
      position <= position_next;
      if (close_valid & close_accept) begin
        base <= position_next;
      end
    end
  end

  // Hand each accepted symbol to the sequencer
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      sym_valid <= 1'b0;
    end else begin
      sym_valid <= close_valid & close_accept;
    end
  end

  always_ff @(posedge gclk) begin
    if (close_valid & close_accept) begin
      sym_base <= base;
      sym_index <= close_symbol;
    end
  end

  // Queue words per lane in order
  always_ff @(posedge gclk) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (word_done) begin
        queue_data[lane][queue_tail[lane]] <= word[lane];
        queue_address[lane][queue_tail[lane]] <= word_address;
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      queue_count_next[lane] = queue_count[lane] + {2'd0, word_done} - {2'd0, wq_take[lane]};
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      for (int lane = 0; lane < 2; lane++) begin
        if (word_done) begin
          queue_tail[lane] <= queue_tail[lane] + 2'd1;
        end
        if (wq_take[lane]) begin
          queue_head[lane] <= queue_head[lane] + 2'd1;
        end
        queue_count[lane] <= queue_count_next[lane];
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      wq_valid[lane] = (queue_count[lane] != 3'd0);
      wq_addr[lane] = queue_address[lane][queue_head[lane]];
      wq_data[lane] = queue_data[lane][queue_head[lane]];
    end
  end

  // Stop the input two entries before a queue fills, and before the ring wraps onto unread words
  assign ring_full = (((position == LAST_POSITION) ? 8'd0 : position + 8'd1) == read_pointer);

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      writer_full <= 1'b0;
    end else begin
      writer_full <= (queue_count_next[0] >= 3'd3) | (queue_count_next[1] >= 3'd3) | ring_full;
    end
  end

  // Peak queue depth, judged only once the reset has been seen released
  queue_depth : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (queue_count[0] <= 3'd3) && (queue_count[1] <= 3'd3));

endmodule

// Detector stream input stage
module pnc_in
  import pnc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Detector stream
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic [47:0] s_axis_tdata,
  input  logic [19:0] s_axis_tuser,
  input  logic        s_axis_tlast,

  // Flow control
  input  logic        cfg_loaded,
  input  logic        writer_full,

  // Beats of the open symbol
  output logic        beat_valid,
  output logic [47:0] beat_data,
  output logic [19:0] beat_tag,
  output logic [11:0] beat_count,
  output logic        beat_first,

  // Symbol close
  output logic        close_valid,
  output logic        close_accept,
  output logic [3:0]  close_cause,
  output logic [3:0]  close_symbol
);

  localparam int ENTRY_BITS = 69;
  localparam logic [11:0] FINAL_BEAT = 12'(BEATS_PER_SYMBOL - 1);

  // Skid buffer
  logic [ENTRY_BITS-1:0] entry [2];
  logic                  write_slot;
  logic                  read_slot;
  logic [1:0]            fill;
  logic [1:0]            fill_next;
  logic                  push;
  logic                  pop;

  // Framing state
  logic                  discard;
  logic                  open;
  logic [11:0]           count;
  logic [3:0]            first_index;
  logic                  bad_tags;

  // Head beat fields
  logic [ENTRY_BITS-1:0] head;
  logic [2:0]            user_even;
  logic [2:0]            user_odd;
  logic [3:0]            index_even;
  logic [3:0]            index_odd;
  logic                  head_last;

  // Checks on the head beat
  logic [3:0]            symbol_index;
  logic [11:0]           position;
  logic [1:0]            pair;
  logic                  consistent;
  logic                  index_change;
  logic                  final_beat;
  logic                  joins;
  logic                  closes_on_beat;
  logic                  closes_on_change;
  logic                  tags_bad_at_close;

  assign push = s_axis_tvalid & s_axis_tready;
  assign pop = (fill != 2'd0) & !writer_full;
  assign fill_next = fill + {1'b0, push} - {1'b0, pop};

  // Fill the skid buffer from the port
  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_slot] <= {s_axis_tlast, s_axis_tuser, s_axis_tdata};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill <= 2'd0;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      s_axis_tready <= 1'b0;
    end else begin
      fill <= fill_next;
      if (push) begin
        write_slot <= !write_slot;
      end
      if (pop) begin
        read_slot <= !read_slot;
      end
      s_axis_tready <= cfg_loaded & !writer_full & (fill_next != 2'd2);
    end
  end

  // Split the head beat
  assign head = entry[read_slot];
  assign user_even = head[50:48];
  assign index_even = head[54:51];
  assign user_odd = head[60:58];
  assign index_odd = head[64:61];
  assign head_last = head[68];

  // Check tags against the beat position
  assign symbol_index = open ? first_index : index_even;
  assign position = open ? count : 12'd0;
  assign pair = position[1:0];
  assign index_change = open & (index_even != first_index);
  assign consistent = (user_even == {pair, 1'b0})
                    & (user_odd == {pair, 1'b1})
                    & (index_odd == symbol_index)
                    & (symbol_index <= 4'd13);
  assign final_beat = (position == FINAL_BEAT);

  // Decide what the popped beat does
  assign joins = pop & !discard & !index_change;
  assign closes_on_beat = joins & (head_last | final_beat);
  assign closes_on_change = pop & !discard & index_change;
  assign tags_bad_at_close = (open & bad_tags) | (closes_on_beat & !consistent);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discard <= 1'b1;
      open <= 1'b0;
      count <= 12'd0;
      first_index <= 4'd0;
      bad_tags <= 1'b0;
    end else if (pop) begin
      if (discard) begin
        discard <= !head_last;
      end else if (index_change) begin
        open <= 1'b0;
        discard <= !head_last;
      end else if (head_last | final_beat) begin
        open <= 1'b0;
        discard <= !head_last;
      end else begin
        open <= 1'b1;
        count <= position + 12'd1;
        first_index <= symbol_index;
        bad_tags <= (open & bad_tags) | !consistent;
      end
    end
  end

  // Beat outputs
  always_ff @(posedge clk) begin
    if (pop) begin
      beat_data <= head[47:0];
      beat_tag <= head[67:48];
      beat_count <= position;
      beat_first <= !open;
      close_symbol <= symbol_index;
    end
  end

  // Close outputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      close_valid <= 1'b0;
      close_accept <= 1'b0;
      close_cause <= 4'd0;
    end else begin
      beat_valid <= joins;
      close_valid <= closes_on_beat | closes_on_change;
      close_accept <= closes_on_beat & head_last & final_beat & !tags_bad_at_close;
      close_cause[0] <= closes_on_beat & head_last & !final_beat;
      close_cause[1] <= closes_on_beat & !head_last;
      close_cause[2] <= closes_on_change;
      close_cause[3] <= (closes_on_beat | closes_on_change) & tags_bad_at_close;
    end
  end

endmodule

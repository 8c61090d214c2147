// Fabric registers and table staging
module pnc_regs
  import pnc_pkg::*;
(
  input  logic         hclk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Data phase
  input  logic         access_valid,
  input  logic         access_start,
  input  logic         access_write,
  input  logic         access_channel,
  input  logic [12:2]  access_address,
  input  logic [31:0]  write_data,
  input  logic         access_done,
  input  logic         access_error,
  output logic [31:0]  read_data,

  // Crossing
  input  logic         core_active,
  input  logic         push_pending,
  input  logic [31:0]  response_data,
  output logic [3:0]   slope_shift,
  output logic [15:0]  gap_limit,
  output logic         config_written,
  output logic [95:0]  table_words
);

  logic        gclk;
  logic        fabric_write;
  logic        stage_write;
  logic        stage_match;
  logic        stage_valid;
  logic [7:0]  stage_entry;
  logic [31:0] stage_word [3];
  logic [31:0] register_data;

  // Open the gate for every data phase
  pnc_clock_gate u_cg (
    .clk(hclk),
    .enable(access_valid | !rst_n),
    .scan_en(scan_en),
    .gclk(gclk)
  );

  // Decode writes
  assign fabric_write = access_start & access_write & !access_channel;
  assign stage_write = fabric_write & access_address[12];
  assign config_written = fabric_write & !access_address[12]
                        & ((access_address[7:2] == 6'd1) | (access_address[7:2] == 6'd2));

  // Configuration registers
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      slope_shift <= SLOPE_SHIFT_RESET;
      gap_limit <= GAP_LIMIT_RESET;
    end else if (config_written) begin
      if (access_address[7:2] == 6'd1) begin
        slope_shift <= write_data[3:0];
      end else begin
        gap_limit <= write_data[15:0];
      end
    end
  end

  // Table staging
  assign stage_match = stage_valid & (stage_entry == access_address[11:4]);

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else if (stage_write) begin
      stage_valid <= 1'b1;
    end else if ((access_done | access_error) & access_write & access_address[12]) begin
      stage_valid <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (stage_write) begin
      stage_entry <= access_address[11:4];
      for (int word = 0; word < 3; word++) begin
        if (access_address[3:2] == 2'(word)) begin
          stage_word[word] <= write_data;
        end else if (!stage_match) begin
          stage_word[word] <= '0;
        end
      end
    end
  end

  // Words 0 to 2 of the entry that a word 3 write completes
  assign table_words = stage_match ? {stage_word[2], stage_word[1], stage_word[0]} : '0;

  // Read multiplexer
  always_comb begin
    case (access_address[7:2])
      6'd0: register_data = ID_VALUE;
      6'd1: register_data = {28'd0, slope_shift};
      6'd2: register_data = {16'd0, gap_limit};
      6'd3: register_data = {30'd0, push_pending, core_active};
      default: register_data = '0;
    endcase
  end

  assign read_data = !access_valid ? '0 : (access_channel ? response_data : register_data);

endmodule

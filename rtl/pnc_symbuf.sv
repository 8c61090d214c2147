// Symbol buffer banks
module pnc_symbuf (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // Write queue heads
  input  logic [1:0]        wq_valid,
  input  logic [1:0][9:0]   wq_addr,
  input  logic [1:0][119:0] wq_data,
  output logic [1:0]        wq_take,

  // Lane reads, one address for both lanes
  input  logic              read_valid,
  input  logic [9:0]        read_address,
  output logic [1:0][119:0] read_word
);

  localparam int BANKS = 6;

  logic gclk;
  logic busy;
  logic busy_next;

  // Bank port registers
  logic [BANKS-1:0]       bank_enable;
  logic [BANKS-1:0]       bank_write;
  logic [7:0]             bank_row [BANKS];
  logic [BANKS-1:0]       enable_next;
  logic [BANKS-1:0]       write_next;
  logic [1:0][119:0]      write_data;
  logic [127:0]           bank_data [BANKS];

  // Read pipeline
  logic                   read_issued;
  logic [1:0]             read_bank_issued;
  logic                   read_returning;
  logic [1:0]             read_bank_returning;
  logic [1:0][119:0]      returning;

  // Clock while a queue waits, a read is asked for or an access is in flight
  pnc_clock_gate u_cg (
    .clk(clk),
    .enable((|wq_valid) | read_valid | busy | !rst_n),
    .scan_en(scan_en),
    .gclk(gclk)
  );

  // Give reads the bank, and let a write through where it finds none
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      wq_take[lane] = wq_valid[lane] & !(read_valid & (read_address[9:8] == wq_addr[lane][9:8]));
      for (int b = 0; b < 3; b++) begin
        write_next[lane*3 + b] = wq_take[lane] & (wq_addr[lane][9:8] == 2'(b));
        enable_next[lane*3 + b] = (read_valid & (read_address[9:8] == 2'(b))) | write_next[lane*3 + b];
      end
    end
  end

  assign busy_next = (|enable_next) | read_valid | read_issued;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      bank_enable <= '0;
      bank_write <= '0;
      busy <= 1'b0;
      read_issued <= 1'b0;
      read_returning <= 1'b0;
    end else begin
      bank_enable <= enable_next;
      bank_write <= write_next;
      busy <= busy_next;
      read_issued <= read_valid;
      read_returning <= read_issued;
    end
  end

  always_ff @(posedge gclk) begin
    for (int lane = 0; lane < 2; lane++) begin
      for (int b = 0; b < 3; b++) begin
        if (enable_next[lane*3 + b]) begin
          bank_row[lane*3 + b] <= write_next[lane*3 + b] ? wq_addr[lane][7:0] : read_address[7:0];
        end
      end
      if (wq_take[lane]) begin
        write_data[lane] <= wq_data[lane];
      end
    end
    if (read_valid) begin
      read_bank_issued <= read_address[9:8];
    end
    if (read_issued) begin
      read_bank_returning <= read_bank_issued;
    end
  end

  // Banks 0 to 2 serve lane 0, banks 3 to 5 lane 1
  // The enables are held low in shift, because the scanned enable registers carry arbitrary values then.
  for (genvar g = 0; g < BANKS; g++) begin : g_bank
    pnc_sram_256x128 u_sram (
      .clk(gclk),
      .ce(bank_enable[g] & !scan_en),
      .we(bank_write[g]),
      .addr(bank_row[g]),
      .wdata({8'd0, write_data[g/3]}),
      .rdata(bank_data[g])
    );
  end

  // Select the returning bank of each lane
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      case (read_bank_returning)
        2'd1: returning[lane] = bank_data[lane*3 + 1][119:0];
        2'd2: returning[lane] = bank_data[lane*3 + 2][119:0];
        default: returning[lane] = bank_data[lane*3][119:0];
      endcase
    end
  end

  // Capture read data the cycle after the macro access
  always_ff @(posedge gclk) begin
    if (read_returning) begin
      read_word <= returning;
    end
  end

endmodule

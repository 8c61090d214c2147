// AHB-Lite slave
module pnc_ahb (
  input  logic        hclk,
  input  logic        rst_n,

  // Bus
  input  logic        ahb_hsel,
  input  logic [12:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // Data phase towards the registers and the crossing
  output logic        access_valid,
  output logic        access_start,
  output logic        access_write,
  output logic        access_channel,
  output logic [12:2] access_address,
  input  logic        access_done,
  input  logic        access_error,
  input  logic        core_active,
  input  logic [31:0] read_data
);

  // Response states, coded as {hreadyout, hresp}
  localparam logic [1:0] READY = 2'b10;
  localparam logic [1:0] WAIT = 2'b00;
  localparam logic [1:0] ERROR_FIRST = 2'b01;
  localparam logic [1:0] ERROR_SECOND = 2'b11;

  logic [1:0] state;
  logic       transfer;
  logic       word_transfer;
  logic       table_window;
  logic       register_window;
  logic       core_register;
  logic       channel;
  logic       refused;

  // Decode the address phase
  assign transfer = ahb_hsel & ahb_hready & ((ahb_htrans == 2'd2) | (ahb_htrans == 2'd3));
  assign word_transfer = (ahb_hsize == 3'd2) & (ahb_haddr[1:0] == 2'b00);
  assign table_window = ahb_haddr[12];
  assign register_window = (ahb_haddr[12:8] == 5'd0);
  assign core_register = register_window & (ahb_haddr[7:2] >= 6'd4) & (ahb_haddr[7:2] <= 6'd6);
  assign channel = core_register | (table_window & (!ahb_hwrite | (ahb_haddr[3:2] == 2'd3)));
  assign refused = !word_transfer | !(table_window | register_window) | ((table_window | core_register) & !core_active);

  // Register the address phase on the free clock, because a transfer can arrive without notice
  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      state <= READY;
      access_valid <= 1'b0;
      access_start <= 1'b0;
    end else if (transfer) begin
      state <= refused ? ERROR_FIRST : (channel ? WAIT : READY);
      access_valid <= !refused;
      access_start <= !refused;
    end else begin
      access_start <= 1'b0;
      case (state)
        WAIT: begin
          if (access_done) begin
            state <= READY;
          end else if (access_error) begin
            state <= ERROR_FIRST;
            access_valid <= 1'b0;
          end
        end
        ERROR_FIRST: begin
          state <= ERROR_SECOND;
        end
        default: begin
          state <= READY;
          access_valid <= 1'b0;
        end
      endcase
    end
  end

  always_ff @(posedge hclk) begin
    if (transfer) begin
      access_write <= ahb_hwrite;
      access_channel <= channel;
      access_address <= ahb_haddr[12:2];
    end
  end

  assign ahb_hreadyout = state[1];
  assign ahb_hresp = state[0];
  assign ahb_hrdata = read_data;

endmodule

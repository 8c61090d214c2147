// Core side of the channel
module pnc_cdc_core
  import pnc_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // Held request from the fabric side
  input  logic          request,
  input  logic          request_config,
  input  logic          request_table,
  input  logic          request_write,
  input  logic [9:0]    request_address,
  input  logic [127:0]  request_data,
  output logic          acknowledge,
  output logic          core_active,
  output logic [31:0]   core_response,

  // Symbol closes
  input  logic          beat_valid,
  input  logic          beat_first,
  input  logic          close_valid,
  input  logic          close_accept,
  input  logic [3:0]    close_cause,

  // Table port
  output logic          table_request,
  output logic          table_write,
  output logic [7:0]    table_address,
  output logic [127:0]  table_write_data,
  input  logic          table_done,
  input  logic [127:0]  table_read_data,

  // Configuration
  output logic [3:0]    cfg_slope_shift,
  output logic [15:0]   cfg_gap_limit,
  output logic          cfg_loaded
);

  // Executor states
  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] EXECUTE = 2'd1;
  localparam logic [1:0] TABLE = 2'd2;
  localparam logic [1:0] ACKNOWLEDGE = 2'd3;

  logic          gclk;
  logic          request_seen;
  logic [2:0]    startup_count;
  logic [1:0]    state;
  logic          take;
  logic          dropped;
  logic          finish;
  logic          command_config;
  logic          command_table;
  logic          command_write;
  logic [1:0]    command_word;
  logic [3:0]    flags_clear;
  logic [3:0]    drop_flags;
  logic [15:0]   drop_count;
  logic [15:0]   symbol_count;
  logic [3:0]    pending_slope_shift;
  logic [15:0]   pending_gap_limit;
  logic [31:0]   register_data;

  pnc_sync #(
    .WIDTH(1),
    .STAGES(3)
  ) u_sync_core (
    .clk(clk),
    .rst_n(rst_n),
    .d(request),
    .q(request_seen)
  );

  pnc_clock_gate u_cg (
    .clk(clk),
    .enable(request_seen | (state != IDLE) | close_valid | (beat_valid & beat_first) | !core_active | !rst_n),
    .scan_en(scan_en),
    .gclk(gclk)
  );

  // Become active only once no request is seen
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      startup_count <= '0;
      core_active <= 1'b0;
    end else if (!core_active) begin
      if (startup_count != 3'd7) begin
        startup_count <= startup_count + 3'd1;
      end else if (!request_seen) begin
        core_active <= 1'b1;
      end
    end
  end

  // Copy the held request in the cycle the synchronizer shows it
  assign take = (state == IDLE) & request_seen & core_active;

  always_ff @(posedge gclk) begin
    if (take) begin
      command_config <= request_config;
      command_table <= request_table;
      command_write <= request_write;
      command_word <= request_address[1:0];
      table_address <= request_address[9:2];
      table_write_data <= request_data;
    end
  end

  // Acknowledge only a request that stayed up, because a fabric reset may have withdrawn it
  assign finish = ((state == EXECUTE) & !command_table) | ((state == TABLE) & table_done);

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      state <= IDLE;
      acknowledge <= 1'b0;
      dropped <= 1'b0;
      table_request <= 1'b0;
      table_write <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          dropped <= 1'b0;
          if (take) begin
            state <= EXECUTE;
          end
        end
        EXECUTE: begin
          dropped <= dropped | !request_seen;
          if (command_table) begin
            state <= TABLE;
            table_request <= 1'b1;
            table_write <= command_write;
          end
        end
        TABLE: begin
          dropped <= dropped | !request_seen;
          if (table_done) begin
            table_request <= 1'b0;
          end
        end
        default: begin
          if (!request_seen) begin
            state <= IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase

      if (finish) begin
        state <= (request_seen & !dropped) ? ACKNOWLEDGE : IDLE;
        acknowledge <= request_seen & !dropped;
      end
    end
  end

  // Clear drop flags with the written word, which the table write data register carries
  assign flags_clear = ((state == EXECUTE) & !command_config & !command_table & command_write & (command_word == 2'd0))
                     ? table_write_data[99:96] : 4'd0;

  // Count closes
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      drop_flags <= '0;
      drop_count <= '0;
      symbol_count <= '0;
    end else begin
      drop_flags <= (drop_flags & ~flags_clear) | ((close_valid & !close_accept) ? close_cause : 4'd0);
      if (close_valid & !close_accept & (drop_count != 16'hFFFF)) begin
        drop_count <= drop_count + 16'd1;
      end
      if (close_valid & close_accept) begin
        symbol_count <= symbol_count + 16'd1;
      end
    end
  end

  always_comb begin
    case (command_word)
      2'd0: register_data = {28'd0, drop_flags};
      2'd1: register_data = {16'd0, drop_count};
      2'd2: register_data = {16'd0, symbol_count};
      default: register_data = '0;
    endcase
  end

  // Hold the response word
  always_ff @(posedge gclk) begin
    if ((state == EXECUTE) & !command_config & !command_table) begin
      core_response <= register_data;
    end else if ((state == TABLE) & table_done) begin
      core_response <= table_read_data[32*command_word +: 32];
    end
  end

  // Update the pending and active configuration
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      pending_slope_shift <= SLOPE_SHIFT_RESET;
      pending_gap_limit <= GAP_LIMIT_RESET;
      cfg_slope_shift <= SLOPE_SHIFT_RESET;
      cfg_gap_limit <= GAP_LIMIT_RESET;
      cfg_loaded <= 1'b0;
    end else begin
      if ((state == EXECUTE) & command_config) begin
        pending_slope_shift <= table_write_data[3:0];
        pending_gap_limit <= table_write_data[19:4];
        cfg_loaded <= 1'b1;
      end
      if (beat_valid & beat_first) begin
        cfg_slope_shift <= pending_slope_shift;
        cfg_gap_limit <= pending_gap_limit;
      end
    end
  end

endmodule

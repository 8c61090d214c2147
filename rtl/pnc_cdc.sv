// Fabric-to-core channel
module pnc_cdc (
  input  logic          hclk,
  input  logic          hclk_rst_n,
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // Fabric side
  input  logic          access_start,
  input  logic          access_write,
  input  logic          access_channel,
  input  logic [12:2]   access_address,
  input  logic [31:0]   write_data,
  input  logic [95:0]   table_words,
  input  logic [3:0]    slope_shift,
  input  logic [15:0]   gap_limit,
  input  logic          config_written,
  output logic          access_done,
  output logic          access_error,
  output logic [31:0]   response_data,
  output logic          core_active,
  output logic          push_pending,

  // Core side
  input  logic          beat_valid,
  input  logic          beat_first,
  input  logic          close_valid,
  input  logic          close_accept,
  input  logic [3:0]    close_cause,
  output logic          table_request,
  output logic          table_write,
  output logic [7:0]    table_address,
  output logic [127:0]  table_write_data,
  input  logic          table_done,
  input  logic [127:0]  table_read_data,
  output logic [3:0]    cfg_slope_shift,
  output logic [15:0]   cfg_gap_limit,
  output logic          cfg_loaded
);

  // Channel states
  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] REQUEST = 2'd1;
  localparam logic [1:0] RELEASE = 2'd2;

  logic          gclk;
  logic [1:0]    state;
  logic          request;
  logic          serving_access;
  logic          access_waiting;
  logic          acknowledge;
  logic          acknowledge_seen;
  logic          core_active_raw;
  logic          channel_free;
  logic          launch_push;
  logic          launch_access;
  logic          push_needed;

  // Held request, not reset
  logic          request_config;
  logic          request_table;
  logic          request_write;
  logic [9:0]    request_address;
  logic [127:0]  request_data;

  // Held response, not reset
  logic [31:0]   core_response;

  // Synchronize the core side
  pnc_sync #(
    .WIDTH(2),
    .STAGES(2)
  ) u_sync_fabric (
    .clk(hclk),
    .rst_n(hclk_rst_n),
    .d({acknowledge, core_active_raw}),
    .q({acknowledge_seen, core_active})
  );

  pnc_clock_gate u_cg (
    .clk(hclk),
    .enable(access_start | access_waiting | push_needed | (state != IDLE) | !core_active | !hclk_rst_n),
    .scan_en(scan_en),
    .gclk(gclk)
  );

  // Choose the next request, a pending push first. A fabric reset can leave the
  // core finishing an older request, so the channel also waits for its acknowledge to fall.
  assign channel_free = (state == IDLE) & core_active & !acknowledge_seen;
  assign launch_push = channel_free & push_needed;
  assign launch_access = channel_free & !push_needed & (access_waiting | (access_start & access_channel));

  // A push counts as pending until the core has acknowledged it
  assign push_pending = push_needed | ((state == REQUEST) & !serving_access);

  // End the access on the acknowledge, or with an error once the core is seen inactive
  assign access_done = (state == REQUEST) & serving_access & acknowledge_seen;
  assign access_error = access_waiting & !core_active & !access_done;

  // Channel sequence
  always_ff @(posedge gclk) begin
    if (!hclk_rst_n) begin
      state <= IDLE;
      request <= 1'b0;
      serving_access <= 1'b0;
      access_waiting <= 1'b0;
      push_needed <= 1'b1;
    end else begin
      if (access_done | access_error) begin
        access_waiting <= 1'b0;
      end else if (access_start & access_channel) begin
        access_waiting <= 1'b1;
      end

      if (!core_active | config_written) begin
        push_needed <= 1'b1;
      end else if (launch_push) begin
        push_needed <= 1'b0;
      end

      case (state)
        IDLE: begin
          if (launch_push | launch_access) begin
            state <= REQUEST;
            request <= 1'b1;
            serving_access <= launch_access;
          end
        end
        REQUEST: begin
          if (acknowledge_seen | !core_active) begin
            state <= RELEASE;
            request <= 1'b0;
          end
        end
        default: begin
          if (!acknowledge_seen) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Load the held request with the request edge
  always_ff @(posedge gclk) begin
    if (launch_push) begin
      request_config <= 1'b1;
      request_table <= 1'b0;
      request_write <= 1'b1;
      request_data <= {108'd0, gap_limit, slope_shift};
    end else if (launch_access) begin
      request_config <= 1'b0;
      request_table <= access_address[12];
      request_write <= access_write;
      request_address <= access_address[11:2];
      request_data <= {write_data, table_words};
    end
  end

  // Capture the response on the acknowledge
  always_ff @(posedge gclk) begin
    if (access_done) begin
      response_data <= core_response;
    end
  end

  pnc_cdc_core u_core (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .request(request),
    .request_config(request_config),
    .request_table(request_table),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .acknowledge(acknowledge),
    .core_active(core_active_raw),
    .core_response(core_response),
    .beat_valid(beat_valid),
    .beat_first(beat_first),
    .close_valid(close_valid),
    .close_accept(close_accept),
    .close_cause(close_cause),
    .table_request(table_request),
    .table_write(table_write),
    .table_address(table_address),
    .table_write_data(table_write_data),
    .table_done(table_done),
    .table_read_data(table_read_data),
    .cfg_slope_shift(cfg_slope_shift),
    .cfg_gap_limit(cfg_gap_limit),
    .cfg_loaded(cfg_loaded)
  );

endmodule

// Reset synchronizer
module pnc_reset_sync #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic [STAGES-1:0] stage;

  // Sample the port as data because the kit has no scan flop with an asynchronous reset
  always_ff @(posedge clk) begin
    stage <= {stage[STAGES-2:0], rst_n_in};
  end

  assign rst_n_out = test_mode ? rst_n_in : stage[STAGES-1];

endmodule

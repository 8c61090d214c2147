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

  // Select the bypass in test mode
  // The select is built from kit cells so that synthesis keeps it as an AND-OR. Left to itself it chose a
  // form with a consensus term that passes the raw port on even with test_mode held low.
  logic functional_mode;

  INVx1_ASAP7_75t_R u_mode_inverter (
    .A(test_mode),
    .Y(functional_mode)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1(test_mode),
    .A2(rst_n_in),
    .B1(functional_mode),
    .B2(stage[STAGES-1]),
    .Y(rst_n_out)
  );

endmodule

// Reset synchronizer with a one-cycle warning, bypassed in test mode
module sdd_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_ahead,
  output logic rst_n_out
);

  logic [2:0] stage;

  // Both edges of the reset are taken synchronously, so the domain's flops
  // see a change only just after one of this clock's edges. An asynchronous
  // assertion would clear core flops inside the control domain's capture
  // window. The first two stages are the synchronizer. The third delays the
  // domain's reset by one cycle, so that rst_n_ahead warns other domains a
  // cycle before the reset acts.
  always_ff @(posedge clk) begin
    stage <= {stage[1:0], rst_n_in};
  end

  // Test bypass
  // Kit muxes rather than inferred logic: synthesis merged the two bypass
  // selects into gates that kept the raw pin on a path to every flop's reset
  // even with test_mode held at 0, which the crossing check cannot rule out.
  sg13g2_mux2_1 u_bypass_ahead (
    .A0(stage[1]),
    .A1(rst_n_in),
    .S(test_mode),
    .X(rst_n_ahead)
  );

  sg13g2_mux2_1 u_bypass (
    .A0(stage[2]),
    .A1(rst_n_in),
    .S(test_mode),
    .X(rst_n_out)
  );

endmodule

// Reset synchronizer with a one-cycle warning, bypassed in test mode
module sdd_reset_sync #(
  parameter int COPIES = 1
) (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_ahead,
  output logic [COPIES-1:0] rst_n_out
);

  logic [1:0] stage;
  logic [COPIES-1:0] last_stage;

  // Both edges of the reset are taken synchronously, so the domain's flops
  // see a change only just after one of this clock's edges. An asynchronous
  // assertion would clear core flops inside the control domain's capture
  // window. The first two stages are the synchronizer. The last stage delays
  // the domain's reset by one cycle, so that rst_n_ahead warns other domains
  // a cycle before the reset acts. It comes in copies, one for each unit,
  // so that each unit's reset tree starts beside it and the cleared values
  // still reach the next capture edge in time.
  always_ff @(posedge clk) begin
    stage <= {stage[0], rst_n_in};
    last_stage <= {COPIES{stage[1]}};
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

  for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
    sg13g2_mux2_1 u_bypass (
      .A0(last_stage[copy]),
      .A1(rst_n_in),
      .S(test_mode),
      .X(rst_n_out[copy])
    );
  end

endmodule

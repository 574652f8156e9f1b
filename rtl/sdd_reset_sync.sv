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

  assign rst_n_ahead = test_mode ? rst_n_in : stage[1];
  assign rst_n_out = test_mode ? rst_n_in : stage[2];

endmodule

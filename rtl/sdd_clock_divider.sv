// axi_clk, core_clk divided by two through a clock gate
module sdd_clock_divider (
  input  logic core_clk,
  input  logic test_enable,
  output logic axi_clk
);

  logic phase;

  // The toggle has no reset because axi_clk must keep running through every
  // reset. It is written as an if so that a four-state simulation leaves X
  // at the first edge, since either starting phase is valid.
  always_ff @(posedge core_clk) begin
    if (phase) begin
      phase <= 1'b0;
    end else begin
      phase <= 1'b1;
    end
  end

  sdd_clock_gate u_gate (
    .clk(core_clk),
    .enable(phase),
    .test_enable(test_enable),
    .gated_clk(axi_clk)
  );

endmodule

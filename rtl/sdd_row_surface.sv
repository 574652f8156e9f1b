// Row surface terms shared by all lanes.
// We follow the sequencer's read issues and form A0, A1 and A2 for the row of
// each read, so that the lanes only add the column terms. The row is held
// back until the last three cycles of the tile store's read latency, which
// hold the centered row, the coefficient products and the sums, and the terms
// then leave together with the tile store's pixels.
module sdd_row_surface
  import sdd_pkg::*;
  import sdd_lane_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,
  input  logic read_valid,
  // Only the row of the tag is used here
  /* verilator lint_off UNUSEDSIGNAL */
  input  pixel_tag_t read_tag,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [6*COEF_BITS-1:0] coefficients,
  output logic [A0_BITS-1:0] a0,
  output logic [A1_BITS-1:0] a1,
  output logic [A2_BITS-1:0] a2
);

  localparam int DELAY = TB_READ_LATENCY - 3;

  logic unit_clk;
  logic clock_enable;
  logic [DELAY+2:1] stage_valid;

  // Unit clock gate
  // The gate stays open in reset, because a reset that is low from power-up
  // has no falling edge and would otherwise never reach the gated flops.
  assign clock_enable = !rst_n | read_valid | (|stage_valid);

  sdd_clock_gate u_clock_gate (
    .clk(clk),
    .enable(clock_enable),
    .test_enable(test_enable),
    .gated_clk(unit_clk)
  );

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[DELAY+1:1], read_valid};
    end
  end

  // Row delay
  logic [5:0] row_delay [DELAY+1];

  assign row_delay[0] = read_tag.y;

  for (genvar stage = 1; stage <= DELAY; stage++) begin : g_row_delay
    always_ff @(posedge unit_clk) begin
      row_delay[stage] <= row_delay[stage-1];
    end
  end

  // Centered row and its square
  logic signed [6:0] row_centered;
  logic [11:0] row_square;
  logic [11:0] row_square_next;

  always_comb begin
    row_square_next = '0;
    for (int row = 0; row < 64; row++) begin
      if (row_delay[DELAY] == 6'(row)) begin
        row_square_next = 12'((2 * row - 63) * (2 * row - 63));
      end
    end
  end

  // yc = 2y - 63 is y with a one appended and the sign bit inverted
  always_ff @(posedge unit_clk) begin
    row_centered <= {~row_delay[DELAY][5], row_delay[DELAY][4:0], 1'b1};
    row_square <= row_square_next;
  end

  // Coefficient products
  logic signed [COEF_BITS-1:0] coefficient [6];

  for (genvar index = 0; index < 6; index++) begin : g_coefficient
    assign coefficient[index] = $signed(coefficients[COEF_BITS*index +: COEF_BITS]);
  end

  logic signed [YC_PRODUCT_BITS-1:0] c2_row;
  logic signed [YC_PRODUCT_BITS-1:0] c4_row;
  logic signed [YC2_PRODUCT_BITS-1:0] c5_row_square;

  always_ff @(posedge unit_clk) begin
    c2_row <= coefficient[2] * row_centered;
    c4_row <= coefficient[4] * row_centered;
    c5_row_square <= coefficient[5] * $signed({1'b0, row_square});
  end

  // Row sums
  logic signed [A0_BITS-1:0] a0_next;
  logic signed [A1_BITS-1:0] a1_next;

  assign a0_next = A0_BITS'(coefficient[0]) + A0_BITS'(c2_row) + c5_row_square;
  assign a1_next = A1_BITS'(coefficient[1]) + c4_row;

  always_ff @(posedge unit_clk) begin
    a0 <= a0_next;
    a1 <= a1_next;
    a2 <= coefficient[3];
  end

endmodule

// Moment lane for one column of every pixel group.
// The lane subtracts the surface at its column from the sample and saturates
// the integer residual r to 18 bits. In the final pass r is classified against
// the thresholds and leaves three cycles after the pixel. In the fit passes
// the lane goes on to the Tukey weight w and the weighted height w h, which
// leave seven cycles after the pixel, and the reducer forms the row moments.
module sdd_lane
  import sdd_pkg::*;
  import sdd_lane_pkg::*;
#(
  parameter int LANE_INDEX = 0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,
  input  logic pixel_valid,
  input  pixel_tag_t pixel_tag,
  input  logic [15:0] sample,
  input  logic [A0_BITS-1:0] a0,
  input  logic [A1_BITS-1:0] a1,
  input  logic [A2_BITS-1:0] a2,
  input  logic [15:0] tukey_cutoff,
  // K reaches 2^26 only for a cutoff of 1, where every weighted residual is 0
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [26:0] tukey_k,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [15:0] depth_weak,
  input  logic [15:0] depth_strong,
  input  logic [15:0] height_weak,
  input  logic [15:0] height_strong,
  output logic moment_valid,
  output pixel_tag_t moment_tag,
  output logic [MOMENT_BITS-1:0] moment_terms,
  output logic class_valid,
  output pixel_tag_t class_tag,
  output logic [21:0] class_bits
);

  localparam int STAGES = 7;

  logic lane_clk;
  logic clock_enable;
  logic [STAGES:1] stage_valid;
  pixel_tag_t stage_tag [STAGES+1];
  logic [15:0] stage_height [STAGES];

  // Unit clock gate
  // The gate stays open in reset, because a reset that is low from power-up
  // has no falling edge and would otherwise never reach the gated flops.
  assign clock_enable = !rst_n | pixel_valid | (|stage_valid);

  sdd_clock_gate u_clock_gate (
    .clk(clk),
    .enable(clock_enable),
    .test_enable(test_enable),
    .gated_clk(lane_clk)
  );

  // Valid, tag and height pipeline
  assign stage_tag[0] = pixel_tag;
  assign stage_height[0] = sample;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-1:1], pixel_valid};
    end
  end

  for (genvar stage = 1; stage <= STAGES; stage++) begin : g_tag
    always_ff @(posedge lane_clk or negedge rst_n) begin
      if (!rst_n) begin
        stage_tag[stage] <= '0;
      end else begin
        stage_tag[stage] <= stage_tag[stage-1];
      end
    end
  end

  for (genvar stage = 1; stage < STAGES; stage++) begin : g_height
    always_ff @(posedge lane_clk) begin
      stage_height[stage] <= stage_height[stage-1];
    end
  end

  // Column and its square for the group
  logic signed [6:0] column;
  logic [11:0] column_square;

  always_comb begin
    column = '0;
    column_square = '0;
    for (int group = 0; group < GROUPS; group++) begin
      if (pixel_tag.group == 4'(group)) begin
        column = 7'(2 * (LANES * group + LANE_INDEX) - 63);
        column_square = 12'((2 * (LANES * group + LANE_INDEX) - 63) * (2 * (LANES * group + LANE_INDEX) - 63));
      end
    end
  end

  // Column products and the sample less A0
  logic signed [XC_PRODUCT_BITS-1:0] column_product;
  logic signed [XC2_PRODUCT_BITS-1:0] square_product;
  logic signed [BASE_BITS-1:0] base;

  always_ff @(posedge lane_clk) begin
    column_product <= $signed(a1) * column;
    square_product <= $signed(a2) * $signed({1'b0, column_square});
    base <= BASE_BITS'($signed({1'b0, sample, 20'b0})) - $signed(a0);
  end

  // Residual and saturation
  logic signed [RQ_BITS-1:0] residual_q;
  logic signed [R_BITS-1:0] residual_next;
  logic signed [R_BITS-1:0] residual;
  logic residual_fits;

  assign residual_q = RQ_BITS'(base) - RQ_BITS'(column_product) - RQ_BITS'(square_product);
  assign residual_fits = (residual_q[RQ_BITS-1:37] == '0) | (residual_q[RQ_BITS-1:37] == '1);

  always_comb begin
    if (residual_fits) begin
      residual_next = residual_q[37:20];
    end else if (residual_q[RQ_BITS-1]) begin
      residual_next = {1'b1, {(R_BITS-1){1'b0}}};
    end else begin
      residual_next = {1'b0, {(R_BITS-1){1'b1}}};
    end
  end

  always_ff @(posedge lane_clk) begin
    residual <= residual_next;
  end

  // Classification
  logic signed [R_BITS:0] residual_wide;
  logic signed [R_BITS:0] residual_negated;
  logic pit_weak;
  logic pit_strong;
  logic bump_weak;
  logic bump_strong;
  logic pit;
  logic bump;

  assign residual_wide = (R_BITS+1)'(residual);
  assign residual_negated = -residual_wide;
  assign pit_weak = residual_negated >= $signed({3'b000, depth_weak});
  assign pit_strong = residual_negated >= $signed({3'b000, depth_strong});
  assign bump_weak = residual_wide >= $signed({3'b000, height_weak});
  assign bump_strong = residual_wide >= $signed({3'b000, height_strong});
  assign pit = pit_weak | pit_strong;
  assign bump = bump_weak | bump_strong;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      class_valid <= 1'b0;
    end else begin
      class_valid <= stage_valid[2] & (stage_tag[2].pass == PASS_FINAL);
    end
  end

  always_ff @(posedge lane_clk) begin
    class_bits <= {pit | bump, pit_strong | bump_strong, pit, bump, residual};
  end

  assign class_tag = stage_tag[3];

  // Magnitude against the cutoff, and the low half of |r| K
  // The product t = |r| K / 2^16 is split over two stages. We write |r| as
  // the ones' complement of r plus its sign, so the first stage can start on
  // the partial products without waiting for the negation. Only the low 26
  // bits of the product are kept, which is exact whenever |r| is below the
  // cutoff, and the weight is forced to 0 otherwise.
  localparam int HALF_BITS = 8;

  logic [R_BITS-1:0] magnitude_next;
  logic sign;
  logic [15:0] ones_complement;
  logic [SCALED_BITS-1:0] low_product_next;
  logic [SCALED_BITS-HALF_BITS-1:0] low_product;
  logic [15:HALF_BITS] high_digits;
  logic in_range;
  logic unit_weight;

  assign magnitude_next = residual[R_BITS-1] ? R_BITS'(-residual) : R_BITS'(residual);
  assign sign = residual[R_BITS-1];
  assign ones_complement = residual[15:0] ^ {16{sign}};
  assign low_product_next = SCALED_BITS'(ones_complement[HALF_BITS-1:0]) * tukey_k[SCALED_BITS-1:0]
                          + (sign ? tukey_k[SCALED_BITS-1:0] : '0);

  always_ff @(posedge lane_clk) begin
    low_product <= (SCALED_BITS-HALF_BITS)'(low_product_next >> HALF_BITS);
    high_digits <= ones_complement[15:HALF_BITS];
    in_range <= magnitude_next < {2'b00, tukey_cutoff};
    unit_weight <= stage_tag[2].pass == PASS_FIT1;
  end

  // t from the high half of the product
  localparam int HIGH_BITS = SCALED_BITS - HALF_BITS;

  logic [HIGH_BITS-1:0] high_sum;
  logic [T_BITS-1:0] scaled_residual;
  logic in_range_t;
  logic unit_weight_t;

  assign high_sum = low_product + HIGH_BITS'(high_digits) * tukey_k[HIGH_BITS-1:0];

  always_ff @(posedge lane_clk) begin
    scaled_residual <= T_BITS'(high_sum >> (HIGH_BITS - T_BITS));
    in_range_t <= in_range;
    unit_weight_t <= unit_weight;
  end

  // v = 1024 - t^2 / 2^10, forced to 1024 in pass 1 and to 0 out of range
  logic [U_BITS-1:0] squared_fraction;
  logic [V_BITS-1:0] complement;

  assign squared_fraction = U_BITS'(((2*T_BITS)'(scaled_residual) * (2*T_BITS)'(scaled_residual)) >> 10);

  always_ff @(posedge lane_clk) begin
    if (unit_weight_t) begin
      complement <= 11'd1024;
    end else if (!in_range_t) begin
      complement <= '0;
    end else begin
      complement <= 11'd1024 - V_BITS'(squared_fraction);
    end
  end

  // w = v^2 / 2^10
  logic [W_BITS-1:0] weight;

  always_ff @(posedge lane_clk) begin
    weight <= W_BITS'(((2*V_BITS-1)'(complement) * (2*V_BITS-1)'(complement)) >> 10);
  end

  // Weighted height
  logic [WH_BITS-1:0] weighted_height;

  assign weighted_height = WH_BITS'(weight) * WH_BITS'(stage_height[STAGES-1]);

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      moment_valid <= 1'b0;
    end else begin
      moment_valid <= stage_valid[STAGES-1] & (stage_tag[STAGES-1].pass != PASS_FINAL);
    end
  end

  always_ff @(posedge lane_clk) begin
    moment_terms <= {weighted_height, weight};
  end

  assign moment_tag = stage_tag[STAGES];

endmodule

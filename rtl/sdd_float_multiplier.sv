// Product of two solver floats, truncated toward zero, in two stages
// The mantissa product is split into a times the high half of b and a times the
// low half of b in the first stage, and summed in the second. The low partial
// product leaves out a's 12 low bits, which changes the product by less than 2^28
// of at least 2^62. In raw mode the result mantissa is the top half of the
// mantissa product, unnormalized, for the reciprocal's steps.
module sdd_float_multiplier (
  input  logic clk,
  input  logic rst_n,
  input  logic valid,
  input  logic raw,
  input  logic [44:0] a,
  input  logic [44:0] b,
  output logic [44:0] product
);

  // Stage 1: partial products
  logic stage_valid;
  logic stage_raw;
  logic stage_sign;
  logic [11:0] stage_exponent;
  logic [35:0] low_product;
  logic [47:0] high_product;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_raw <= 1'b0;
      stage_sign <= 1'b0;
      stage_exponent <= '0;
      low_product <= '0;
      high_product <= '0;
    end else if (valid) begin
      stage_raw <= raw;
      stage_sign <= a[44] ^ b[44];
      stage_exponent <= a[43:32] + b[43:32];
      low_product <= 36'(a[31:12]) * 36'(b[15:0]);
      high_product <= 48'(a[31:0]) * 48'(b[31:16]);
    end
  end

  // Stage 2: sum and normalization
  // Bits below 31 of the sum only carry into the ones kept
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] total;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0] mantissa;
  logic [11:0] exponent;
  logic [44:0] result;

  assign total = {16'd0, low_product, 12'd0} + {high_product, 16'd0};

  always_comb begin
    if (total[63]) begin
      mantissa = total[63:32];
      exponent = stage_exponent + 12'd1;
    end else begin
      mantissa = total[62:31];
      exponent = stage_exponent;
    end
    if (stage_raw) begin
      result = {13'd0, total[63:32]};
    end else if (mantissa == '0) begin
      result = '0;
    end else begin
      result = {stage_sign, exponent, mantissa};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
    end else if (stage_valid) begin
      product <= result;
    end
  end

endmodule

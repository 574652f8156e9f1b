// Solver float to Q19.20, truncated toward zero and saturated, in two stages
module sdd_float_to_fixed (
  input  logic clk,
  input  logic rst_n,
  input  logic valid,
  input  logic [44:0] value,
  output logic [39:0] fixed
);

  // Stage 1: shift the mantissa to 20 fraction bits; m 2^(e-11) is the result
  logic [12:0] shift;
  logic [5:0] right;
  logic saturate;
  logic [39:0] shifted;

  assign shift = {value[43], value[43:32]} - 13'd11;
  assign right = 6'(13'd0 - shift);
  assign saturate = (value[31:0] != '0) & ~shift[12] & (shift >= 13'd8);

  always_comb begin
    if (~shift[12]) begin
      shifted = {8'd0, value[31:0]} << shift[2:0];
    end else if (shift < 13'h1FDF) begin
      shifted = '0;
    end else begin
      shifted = {8'd0, value[31:0] >> right};
    end
  end

  logic stage_valid;
  logic stage_sign;
  logic stage_saturate;
  logic [39:0] magnitude;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_sign <= 1'b0;
      stage_saturate <= 1'b0;
      magnitude <= '0;
    end else if (valid) begin
      stage_sign <= value[44];
      stage_saturate <= saturate;
      magnitude <= shifted;
    end
  end

  // Stage 2: sign and saturation
  logic [39:0] converted;

  always_comb begin
    if (stage_saturate) begin
      converted = stage_sign ? 40'h80_0000_0000 : 40'h7F_FFFF_FFFF;
    end else if (stage_sign) begin
      converted = -magnitude;
    end else begin
      converted = magnitude;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fixed <= '0;
    end else if (stage_valid) begin
      fixed <= converted;
    end
  end

endmodule

// Fold sum to solver float, truncated toward zero, in two stages
module sdd_float_from_integer (
  input  logic clk,
  input  logic rst_n,
  input  logic valid,
  input  logic [55:0] value,
  output logic [44:0] result
);

  // Stage 1: sign and magnitude; a sum stays below 2^50 in magnitude
  logic stage_valid;
  logic stage_sign;
  logic [51:0] magnitude;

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
      magnitude <= '0;
    end else if (valid) begin
      stage_sign <= value[55];
      magnitude <= value[55] ? 52'(-value) : value[51:0];
    end
  end

  // Stage 2: normalize
  logic [5:0] leading_zeros;
  logic [31:0] mantissa;
  logic [44:0] converted;

  always_comb begin
    leading_zeros = 6'd52;
    for (int bit_index = 0; bit_index < 52; bit_index++) begin
      if (magnitude[bit_index]) begin
        leading_zeros = 6'(51 - bit_index);
      end
    end
  end

  assign mantissa = 32'((magnitude << leading_zeros) >> 20);
  assign converted = (magnitude == '0) ? '0 : {stage_sign, 12'd51 - {6'd0, leading_zeros}, mantissa};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result <= '0;
    end else if (stage_valid) begin
      result <= converted;
    end
  end

endmodule

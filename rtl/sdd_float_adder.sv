// Sum of two solver floats, exact and then truncated toward zero, in three stages
// The operand with the larger exponent is taken as the larger one, and the other
// is aligned to it with one guard bit and a sticky bit. An addition then
// truncates correctly without the sticky bit, and a subtraction takes it as a
// borrow. Only with equal exponents can the difference come out negative, and
// then nothing was shifted out, so the reverse difference is exact.
module sdd_float_adder (
  input  logic clk,
  input  logic rst_n,
  input  logic valid,
  input  logic [44:0] x,
  input  logic [44:0] p,
  output logic [44:0] sum
);

  // Stage 1: order by exponent and align
  logic x_zero;
  logic p_zero;
  logic x_first;
  logic [44:0] larger;
  logic smaller_sign;
  logic [31:0] smaller_mantissa;
  logic [12:0] x_minus_p;
  logic [12:0] p_minus_x;
  logic [12:0] distance;
  logic [5:0] shift;
  logic [32:0] smaller_guarded;
  logic [32:0] aligned;
  logic [32:0] lost_mask;
  logic sticky;

  assign x_zero = x[31:0] == '0;
  assign p_zero = p[31:0] == '0;
  assign x_minus_p = {x[43], x[43:32]} - {p[43], p[43:32]};
  assign p_minus_x = {p[43], p[43:32]} - {x[43], x[43:32]};
  assign x_first = p_zero | (~x_zero & ~x_minus_p[12]);
  assign larger = x_first ? x : p;
  assign smaller_sign = x_first ? p[44] : x[44];
  assign smaller_mantissa = x_first ? p[31:0] : x[31:0];
  assign distance = x_first ? x_minus_p : p_minus_x;
  assign shift = (distance > 13'd33) ? 6'd34 : distance[5:0];
  assign smaller_guarded = {smaller_mantissa, 1'b0};
  assign aligned = (shift > 6'd32) ? '0 : smaller_guarded >> shift;
  assign lost_mask = (shift > 6'd32) ? '1 : ~({33{1'b1}} << shift);
  assign sticky = |(smaller_guarded & lost_mask);

  logic align_valid;
  logic align_subtract;
  logic align_sign;
  logic [11:0] align_exponent;
  logic [32:0] align_larger;
  logic [32:0] align_smaller;
  logic align_sticky;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      align_valid <= 1'b0;
    end else begin
      align_valid <= valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      align_subtract <= 1'b0;
      align_sign <= 1'b0;
      align_exponent <= '0;
      align_larger <= '0;
      align_smaller <= '0;
      align_sticky <= 1'b0;
    end else if (valid) begin
      align_subtract <= larger[44] ^ smaller_sign;
      align_sign <= larger[44];
      align_exponent <= larger[43:32];
      align_larger <= {larger[31:0], 1'b0};
      align_smaller <= aligned;
      align_sticky <= sticky;
    end
  end

  // Stage 2: add or subtract
  logic [33:0] forward;
  logic [33:0] reverse;
  logic [33:0] raw_sum;
  logic flip;

  assign forward = align_subtract
                 ? {1'b0, align_larger} - {1'b0, align_smaller} - {33'd0, align_sticky}
                 : {1'b0, align_larger} + {1'b0, align_smaller};
  assign reverse = {1'b0, align_smaller} - {1'b0, align_larger};
  assign flip = align_subtract & forward[33];
  assign raw_sum = flip ? reverse : forward;

  logic total_valid;
  logic total_sign;
  logic [11:0] total_exponent;
  logic [33:0] total;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total_valid <= 1'b0;
    end else begin
      total_valid <= align_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total_sign <= 1'b0;
      total_exponent <= '0;
      total <= '0;
    end else if (align_valid) begin
      total_sign <= align_sign ^ flip;
      total_exponent <= align_exponent;
      total <= raw_sum;
    end
  end

  // Stage 3: normalize
  logic [5:0] leading_zeros;
  logic [31:0] mantissa;
  logic [44:0] result;

  always_comb begin
    leading_zeros = 6'd34;
    for (int bit_index = 0; bit_index < 34; bit_index++) begin
      if (total[bit_index]) begin
        leading_zeros = 6'(33 - bit_index);
      end
    end
  end

  assign mantissa = 32'((total << leading_zeros) >> 2);
  assign result = (total == '0) ? '0 : {total_sign, total_exponent + 12'd1 - {6'd0, leading_zeros}, mantissa};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum <= '0;
    end else if (total_valid) begin
      sum <= result;
    end
  end

endmodule

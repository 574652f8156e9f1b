// Sum of two solver floats, exact and then truncated toward zero, in three stages
// The smaller magnitude is aligned to the larger with one guard bit and a sticky
// bit. An addition then truncates correctly without the sticky bit, and a
// subtraction takes it as a borrow, which gives the exact truncated difference.
module sdd_float_adder (
  input  logic clk,
  input  logic rst_n,
  input  logic valid,
  input  logic [44:0] x,
  input  logic [44:0] p,
  output logic [44:0] sum
);

  // Stage 1: order by magnitude and align
  logic x_larger;
  logic [44:0] larger;
  logic [44:0] smaller;
  logic [12:0] distance;
  logic [5:0] shift;
  logic [32:0] smaller_guarded;
  logic [32:0] aligned;
  logic [32:0] lost_mask;
  logic sticky;

  // Exponents compare as offset binary, and zero below every nonzero value
  assign x_larger = {x[31:0] != '0, ~x[43], x[42:32], x[31:0]} >= {p[31:0] != '0, ~p[43], p[42:32], p[31:0]};
  assign larger = x_larger ? x : p;
  assign smaller = x_larger ? p : x;
  assign distance = {larger[43], larger[43:32]} - {smaller[43], smaller[43:32]};
  assign shift = (distance > 13'd33) ? 6'd34 : distance[5:0];
  assign smaller_guarded = {smaller[31:0], 1'b0};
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
      align_subtract <= larger[44] ^ smaller[44];
      align_sign <= larger[44];
      align_exponent <= larger[43:32];
      align_larger <= {larger[31:0], 1'b0};
      align_smaller <= aligned;
      align_sticky <= sticky;
    end
  end

  // Stage 2: add or subtract
  logic [33:0] raw_sum;

  assign raw_sum = align_subtract
                 ? {1'b0, align_larger} - {1'b0, align_smaller} - {33'd0, align_sticky}
                 : {1'b0, align_larger} + {1'b0, align_smaller};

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
      total_sign <= align_sign;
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

// One link of the fold's chain: a digit stream times yc, low digit first
// A negative yc is handled as the complemented stream times |yc| with |yc| as
// the first carry, since -X = ~X + 1, so the array stays unsigned.
module sdd_solver_digit_multiplier (
  input  logic clk,
  input  logic rst_n,
  input  logic step,
  input  logic first,
  input  logic negative,
  input  logic [5:0] magnitude,
  input  logic [6:0] digit,
  output logic [6:0] product
);

  // d |yc| + carry stays below 8128, so the carry fits 6 bits
  logic [6:0] operand;
  logic [5:0] carry_in;
  logic [12:0] total;
  logic [5:0] carry;

  assign operand = digit ^ {7{negative}};
  assign carry_in = first ? (magnitude & {6{negative}}) : carry;
  assign total = 13'(operand) * 13'(magnitude) + 13'(carry_in);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
      carry <= '0;
    end else if (step) begin
      product <= total[6:0];
      carry <= total[12:7];
    end
  end

endmodule

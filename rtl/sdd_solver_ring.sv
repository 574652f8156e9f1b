// One fold sum, held as a ring of 7-bit digits that turns once a row
module sdd_solver_ring #(
  parameter int DIGITS = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic step,
  input  logic first,
  input  logic fresh,
  input  logic [6:0] term,
  output logic [7*DIGITS-1:0] value
);

  logic carry;
  logic [7:0] total;

  // The first row of a pass takes the term alone, which clears the sum
  assign total = {1'b0, value[6:0] & {7{~fresh}}} + {1'b0, term} + {7'd0, carry & ~first};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      value <= '0;
      carry <= 1'b0;
    end else if (step) begin
      value <= {total[6:0], value[7*DIGITS-1:7]};
      carry <= total[7];
    end
  end

endmodule

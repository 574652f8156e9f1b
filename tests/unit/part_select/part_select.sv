// Write through an indexed part-select with a variable base
module part_select (
  input  logic [1:0] base,
  input  logic [3:0] data,
  output logic [15:0] word
);

  always_comb begin
    word = '0;
    word[4 * base +: 4] = data;
  end

endmodule

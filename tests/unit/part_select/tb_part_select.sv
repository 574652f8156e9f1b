module tb_part_select;

  logic [1:0] base;
  logic [3:0] data;
  logic [15:0] word;
  int wrong;

  part_select dut (
    .base(base),
    .data(data),
    .word(word)
  );

  initial begin
    wrong = 0;
    data = 4'hA;
    for (int b = 0; b < 4; b++) begin
      base = 2'(b);
      #1;
      $display("base %0d word %h expected %h", base, word, 16'hA << (4 * b));
      if (word !== 16'hA << (4 * b)) begin
        wrong++;
      end
    end
    $display("WRONG %0d", wrong);
    $finish;
  end

endmodule

// Queue that takes up to PUSHES words a cycle and gives one
module sdd_labeler_queue #(
  parameter int WIDTH = 16,
  parameter int DEPTH = 32,
  parameter int PUSHES = 4
) (
  input  logic clk,
  input  logic rst_n,

  input  logic [PUSHES-1:0] push,
  input  logic [PUSHES*WIDTH-1:0] push_data,
  output logic room,

  output logic head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic pop,

  output logic empty
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [WIDTH-1:0] storage [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0] count;
  logic [POINTER_BITS:0] pushed;
  logic [POINTER_BITS:0] count_next;

  // Pushed words are packed in port order behind the tail
  logic [POINTER_BITS:0] offset [PUSHES];

  always_comb begin
    logic [POINTER_BITS:0] running;
    running = '0;
    for (int p = 0; p < PUSHES; p++) begin
      offset[p] = running;
      running = running + (POINTER_BITS + 1)'(push[p]);
    end
    pushed = running;
    count_next = count + pushed - (POINTER_BITS + 1)'(pop && head_valid);
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PUSHES; p++) begin
      if (push[p]) begin
        storage[write_pointer + POINTER_BITS'(offset[p])] <= push_data[WIDTH * p +: WIDTH];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      room <= 1'b1;
    end else begin
      write_pointer <= write_pointer + POINTER_BITS'(pushed);
      if (pop && head_valid) begin
        read_pointer <= read_pointer + POINTER_BITS'(1);
      end
      count <= count_next;
      // Room for two full cycles of pushes, judged on the count after this
      // cycle, because the pushes are registered on their way in
      room <= count_next <= (POINTER_BITS + 1)'(DEPTH - 2 * PUSHES);
    end
  end

  assign head_valid = count != '0;
  assign head_data = storage[read_pointer];
  assign empty = count == '0;

endmodule

// Labeler input FIFO: final-pass groups with their pixels reduced per column pair
module sdd_labeler_input
  import sdd_pkg::*;
  import sdd_labeler_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic class_valid,
  input  pixel_tag_t class_tag,
  input  logic [LANES*22-1:0] classes,

  output logic head_valid,
  input  logic head_take,
  output logic [LANES-1:0] head_defect,
  output pair_stats_t [PAIRS-1:0] head_pairs,
  output logic [5:0] head_y,
  output logic [GROUP_BITS-1:0] head_group,
  output logic head_last,

  input  logic allow,
  output logic ready
);

  // Every cycle with ready high in the last ISSUE_WINDOW cycles may have
  // issued a read that has not arrived yet. Ready stays high while the count
  // and those reads are at most 15, which leaves room for one more read in
  // the cycle that ready takes to fall.
  localparam int DEPTH = 16;
  localparam int POINTER_BITS = 4;
  localparam int ISSUE_WINDOW = 12;
  localparam int MARGIN = 1;
  localparam int ENTRY_BITS = LANES + PAIRS * PAIR_STATS_BITS + 6 + GROUP_BITS + 1;

  // Input register, because the lanes are far away
  logic arrived;
  logic [5:0] arrived_y;
  logic [GROUP_BITS-1:0] arrived_group;
  logic arrived_last;
  logic [LANES*22-1:0] arrived_classes;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrived <= 1'b0;
    end else begin
      arrived <= class_valid && class_tag.pass == PASS_FINAL;
    end
  end

  always_ff @(posedge clk) begin
    if (class_valid) begin
      arrived_y <= class_tag.y;
      arrived_group <= GROUP_BITS'(class_tag.group);
      arrived_last <= class_tag.pass_last;
      arrived_classes <= classes;
    end
  end

  // Pair reduction
  logic [LANES-1:0] defect;
  pair_stats_t [PAIRS-1:0] pairs;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      defect[l] = arrived_classes[22 * l + 21];
    end
    for (int k = 0; k < PAIRS; k++) begin
      logic [21:0] left;
      logic [21:0] right;
      logic [PEAK_BITS-1:0] left_key;
      logic [PEAK_BITS-1:0] right_key;
      left = arrived_classes[22 * (2 * k) +: 22];
      right = arrived_classes[22 * (2 * k + 1) +: 22];
      left_key = left[21] ? peak_key(left[17:0]) : '0;
      right_key = right[21] ? peak_key(right[17:0]) : '0;
      pairs[k].strong_flag = (left[21] & left[20]) | (right[21] & right[20]);
      pairs[k].pit = (left[21] & left[19]) | (right[21] & right[19]);
      pairs[k].bump = (left[21] & left[18]) | (right[21] & right[18]);
      pairs[k].peak = left_key > right_key ? left_key : right_key;
    end
  end

  // Storage
  logic [ENTRY_BITS-1:0] storage [DEPTH];
  logic [ENTRY_BITS-1:0] incoming;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] next_pointer;
  logic [POINTER_BITS:0] count;
  logic [ENTRY_BITS-1:0] head;
  logic push;
  logic pop;

  assign incoming = {defect, pairs, arrived_y, arrived_group, arrived_last};
  assign push = arrived;
  assign pop = head_valid && head_take;

  always_ff @(posedge clk) begin
    if (push) begin
      storage[write_pointer] <= incoming;
    end
  end

  // Ready's promise keeps the FIFO from filling
  always_ff @(posedge clk) begin
    if (push) begin
      assert (count < (POINTER_BITS + 1)'(DEPTH));
    end
  end

  // Head register
  // The head entry is held in its own register, loaded from the entry behind
  // it on a pop, or from the incoming entry when that one becomes the head.
  // The label stage then starts from a flop and not from a 32-way multiplexer.
  always_ff @(posedge clk) begin
    if (pop && count != (POINTER_BITS + 1)'(1)) begin
      head <= storage[next_pointer];
    end else if (pop || count == '0) begin
      head <= incoming;
    end
  end

  logic [ISSUE_WINDOW-2:0] issue_history;
  logic [POINTER_BITS:0] count_next;
  logic [ISSUE_WINDOW-1:0] history_next;
  logic [POINTER_BITS+1:0] claimed;

  always_comb begin
    count_next = count + (POINTER_BITS + 1)'(push) - (POINTER_BITS + 1)'(pop);
    history_next = {issue_history, ready};
    claimed = (POINTER_BITS + 2)'(count_next) + (POINTER_BITS + 2)'(MARGIN);
    for (int i = 0; i < ISSUE_WINDOW; i++) begin
      claimed = claimed + (POINTER_BITS + 2)'(history_next[i]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      next_pointer <= POINTER_BITS'(1);
      count <= '0;
      issue_history <= '0;
      ready <= 1'b1;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + POINTER_BITS'(1);
      end
      if (pop) begin
        next_pointer <= next_pointer + POINTER_BITS'(1);
      end
      count <= count_next;
      issue_history <= history_next[ISSUE_WINDOW-2:0];
      ready <= allow && claimed <= (POINTER_BITS + 2)'(DEPTH);
    end
  end

  assign head_valid = count != '0;
  assign head_defect = head[ENTRY_BITS-1 -: LANES];
  assign head_pairs = head[ENTRY_BITS-LANES-1 -: PAIRS * PAIR_STATS_BITS];
  assign head_y = head[GROUP_BITS+6:GROUP_BITS+1];
  assign head_group = head[GROUP_BITS:1];
  assign head_last = head[0];

endmodule

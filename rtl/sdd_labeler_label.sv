// Labeler label stage: provisional labels, label beats and region-engine entries.
// Stage one finds the runs of a group and which of them need a new label, from
// the group's defect bits and the labels of the row above. Stage two numbers
// the new labels from the tile's counter, spreads the run labels, writes them
// back into the row line and hands the group to the output and the engine.
// After a tile's last group it sends a blank row to the engine, so that every
// region of row 63 closes.
module sdd_labeler_label
  import sdd_pkg::*;
  import sdd_labeler_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic head_valid,
  output logic head_take,
  input  logic [LANES-1:0] head_defect,
  input  pair_stats_t [PAIRS-1:0] head_pairs,
  input  logic [5:0] head_y,
  input  logic [GROUP_BITS-1:0] head_group,
  input  logic head_last,

  output logic beat_valid,
  input  logic beat_ready,
  output logic [63:0] beat_data,

  output logic entry_valid,
  input  logic entry_take,
  output logic [LANES-1:0] entry_current,
  output logic [LANES-1:0] entry_new,
  output logic [LANES*8-1:0] entry_labels,
  output pair_stats_t [PAIRS-1:0] entry_pairs,
  output logic entry_first_defect,
  output logic [5:0] entry_y,
  output logic [GROUP_BITS-1:0] entry_group,
  output logic entry_blank,
  output logic entry_last,

  output logic [7:0] label_count,
  output logic overflow
);

  localparam int BEAT_GROUPS = 8 / LANES;
  localparam logic [GROUP_BITS-1:0] LAST_GROUP = GROUP_BITS'(GROUPS - 1);

  // Row line of labels
  logic [7:0] line [64];

  // Stage one register
  logic a_valid;
  logic [LANES-1:0] a_defect;
  logic [LANES-1:0] a_start;
  logic [LANES-1:0] a_needs;
  logic [LANES*8-1:0] a_upper;
  logic [LANES*4-1:0] a_rank;
  logic [3:0] a_needed;
  pair_stats_t [PAIRS-1:0] a_pairs;
  logic [5:0] a_y;
  logic [GROUP_BITS-1:0] a_group;
  logic a_blank;
  logic a_last;
  logic a_first;

  // Stage two register
  logic b_valid;

  // Blank row after the tile
  logic blank_active;
  logic [GROUP_BITS-1:0] blank_group;

  logic a_take;
  logic b_load;
  logic entry_free;
  logic beat_free;
  logic beat_complete;
  logic a_load_real;
  logic a_load_blank;

  // Stage one
  logic previous_defect;
  logic [LANES-1:0] left_defect;
  logic [LANES-1:0] start;
  logic [LANES-1:0] needs;
  logic [LANES*8-1:0] upper;
  logic [LANES*4-1:0] rank;
  logic [3:0] needed;

  // Row 0 has no row above. Its test is ORed into the zero test of the line
  // entry instead of selecting that entry, so it does not wait on the line
  // multiplexers.
  logic first_row;

  assign first_row = head_y == 6'd0;

  always_comb begin
    logic [3:0] running;
    running = '0;
    for (int l = 0; l < LANES; l++) begin
      logic [7:0] above;
      above = line[LANES * int'(head_group) + l];
      upper[8 * l +: 8] = first_row ? 8'd0 : above;
      left_defect[l] = l == 0 ? (head_group != '0 && previous_defect) : head_defect[l - 1];
      start[l] = head_defect[l] & ~left_defect[l];
      needs[l] = start[l] & (first_row | above == 8'd0);
      rank[4 * l +: 4] = running;
      running = running + 4'(needs[l]);
    end
    needed = running;
  end

  assign entry_free = !b_valid || entry_take;
  assign beat_free = !beat_valid || beat_ready || a_blank || !beat_complete;
  assign a_take = a_valid && entry_free && beat_free;
  assign a_load_real = head_valid && !blank_active && (!a_valid || a_take);
  assign a_load_blank = blank_active && (!a_valid || a_take);
  assign head_take = a_load_real;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      previous_defect <= 1'b0;
      blank_active <= 1'b0;
      blank_group <= '0;
    end else begin
      if (a_load_real || a_load_blank) begin
        a_valid <= 1'b1;
      end else if (a_take) begin
        a_valid <= 1'b0;
      end
      if (a_load_real) begin
        previous_defect <= head_defect[LANES-1];
      end

      if (a_load_real && head_last) begin
        blank_active <= 1'b1;
        blank_group <= '0;
      end else if (a_load_blank) begin
        blank_group <= blank_group + GROUP_BITS'(1);
        if (blank_group == LAST_GROUP) begin
          blank_active <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (a_load_real) begin
      a_defect <= head_defect;
      a_start <= start;
      a_needs <= needs;
      a_upper <= upper;
      a_rank <= rank;
      a_needed <= needed;
      a_pairs <= head_pairs;
      a_y <= head_y;
      a_group <= head_group;
      a_blank <= 1'b0;
      a_last <= 1'b0;
      a_first <= first_row && head_group == '0;
    end else if (a_load_blank) begin
      a_defect <= '0;
      a_start <= '0;
      a_needs <= '0;
      a_upper <= '0;
      a_rank <= '0;
      a_needed <= '0;
      a_pairs <= '0;
      a_y <= 6'd63;
      a_group <= blank_group;
      a_blank <= 1'b1;
      a_last <= blank_group == LAST_GROUP;
      a_first <= 1'b0;
    end
  end

  // Stage two: numbering and spreading
  logic [7:0] counter;
  logic [7:0] previous_label;
  logic [LANES*8-1:0] labels;
  logic [LANES-1:0] current;
  logic [LANES-1:0] fresh;
  logic [7:0] counter_next;
  logic overflow_seen;

  always_comb begin
    logic [7:0] base;
    logic [7:0] run_label;
    logic [8:0] total;
    base = a_first ? 8'd0 : counter;
    run_label = a_group == '0 ? 8'd0 : previous_label;
    overflow_seen = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      logic [8:0] candidate;
      logic [7:0] start_label;
      candidate = {1'b0, base} + 9'(a_rank[4 * l +: 4]) + 9'd1;
      if (a_upper[8 * l +: 8] != 8'd0) begin
        start_label = a_upper[8 * l +: 8];
      end else if (!candidate[8]) begin
        start_label = candidate[7:0];
      end else begin
        start_label = 8'd0;
      end
      if (a_needs[l] && candidate[8]) begin
        overflow_seen = 1'b1;
      end
      if (a_start[l]) begin
        run_label = start_label;
      end
      labels[8 * l +: 8] = a_defect[l] ? run_label : 8'd0;
      current[l] = a_defect[l] && run_label != 8'd0;
      fresh[l] = a_needs[l] && !candidate[8];
    end
    total = {1'b0, base} + 9'(a_needed);
    counter_next = total[8] ? 8'd255 : total[7:0];
  end

  assign b_load = a_take && !a_blank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counter <= '0;
      previous_label <= '0;
      overflow <= 1'b0;
    end else if (b_load) begin
      counter <= counter_next;
      previous_label <= labels[8 * (LANES - 1) +: 8];
      overflow <= (overflow && !a_first) || overflow_seen;
    end
  end

  assign label_count = counter;

  always_ff @(posedge clk) begin
    if (b_load) begin
      for (int l = 0; l < LANES; l++) begin
        line[LANES * int'(a_group) + l] <= labels[8 * l +: 8];
      end
    end
  end

  // Engine entry
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
    end else if (a_take) begin
      b_valid <= 1'b1;
    end else if (entry_take) begin
      b_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (a_take) begin
      entry_current <= current;
      entry_new <= fresh;
      entry_labels <= labels;
      for (int k = 0; k < PAIRS; k++) begin
        entry_pairs[k] <= (current[2 * k] || current[2 * k + 1]) ? a_pairs[k] : '0;
      end
      entry_first_defect <= a_defect[0];
      entry_y <= a_y;
      entry_group <= a_group;
      entry_blank <= a_blank;
      entry_last <= a_last;
    end
  end

  assign entry_valid = b_valid;

  // Label beats
  logic [63:0] beat_assembly;

  if (BEAT_GROUPS == 1) begin : g_direct
    assign beat_complete = 1'b1;
    always_comb begin
      beat_assembly = 64'(labels);
    end
  end else begin : g_halves
    logic [31:0] first_half;
    assign beat_complete = a_group[0];
    always_ff @(posedge clk) begin
      if (b_load && !a_group[0]) begin
        first_half <= 32'(labels);
      end
    end
    always_comb begin
      beat_assembly = {32'(labels), first_half};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else if (b_load && beat_complete) begin
      beat_valid <= 1'b1;
    end else if (beat_ready) begin
      beat_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (b_load && beat_complete) begin
      beat_data <= beat_assembly;
    end
  end

endmodule

// Labeler region engine. It follows the runs of labeled pixels from row to row
// and keeps one entry per run of the previous row in a line of 32 column-pair
// slots: the root label of the run's region and the statistics bundle collected
// for that run. Each group walks the blocks of overlapping runs in three stages
// (pixel scan, entry read and scan, then carry, roots and writes). Merges go to
// the EQ queue and closing regions to RS, one a cycle. An orphan run whose
// region lives on elsewhere hands its bundle to the arm register, or to a
// two-cycle step that adds it to another entry of the region while the
// engine waits.
module sdd_labeler_engine
  import sdd_pkg::*;
  import sdd_labeler_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic entry_valid,
  output logic entry_take,
  input  logic [LANES-1:0] entry_current,
  input  logic [LANES-1:0] entry_new,
  input  logic [LANES*8-1:0] entry_labels,
  input  pair_stats_t [PAIRS-1:0] entry_pairs,
  input  logic entry_first_defect,
  input  logic [5:0] entry_y,
  input  logic [GROUP_BITS-1:0] entry_group,
  input  logic entry_blank,
  input  logic entry_last,

  output logic [PAIRS-1:0] eq_push,
  output logic [PAIRS*16-1:0] eq_push_data,
  input  logic eq_room,

  output logic rs_write,
  output logic [7:0] rs_write_root,
  output region_record_t rs_write_record,

  output logic done
);

  localparam int N = LANES;
  localparam int P = PAIRS;
  localparam int ITEMS = P + 1;
  localparam logic [GROUP_BITS-1:0] LAST_GROUP = GROUP_BITS'(GROUPS - 1);

  // ---------------------------------------------------------------------
  // Line of slots
  logic [SLOTS-1:0] slot_valid;
  logic [7:0] slot_root [SLOTS];
  bundle_t slot_bundle [SLOTS];

  // ---------------------------------------------------------------------
  // Hold: a group waits for the first defect bit of the next group of its row
  logic e_valid;
  logic [N-1:0] e_current;
  logic [N-1:0] e_new;
  logic [N*8-1:0] e_labels;
  pair_stats_t [P-1:0] e_pairs;
  logic [5:0] e_y;
  logic [GROUP_BITS-1:0] e_group;
  logic e_blank;
  logic e_last;

  logic e_complete;
  logic e_next_defect;
  logic e_move;
  logic r1_load;
  logic r1_free;

  assign e_complete = e_group == LAST_GROUP || entry_valid;
  assign e_next_defect = e_group == LAST_GROUP ? 1'b0 : entry_first_defect;
  assign e_move = e_valid && e_complete && r1_free;
  assign entry_take = entry_valid && (!e_valid || e_move);
  assign r1_load = e_move;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e_valid <= 1'b0;
    end else if (entry_take) begin
      e_valid <= 1'b1;
    end else if (e_move) begin
      e_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (entry_take) begin
      e_current <= entry_current;
      e_new <= entry_new;
      e_labels <= entry_labels;
      e_pairs <= entry_pairs;
      e_y <= entry_y;
      e_group <= entry_group;
      e_blank <= entry_blank;
      e_last <= entry_last;
    end
  end

  // ---------------------------------------------------------------------
  // Row masks
  // Writes at a variable group or slot use loops over constant bases here and
  // below. Verilator misplaces a variable-base part-select write once Yosys
  // has written it back as Verilog, which is how the mutant bench runs it.
  logic [63:0] upper_mask;
  logic [63:0] row_mask;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upper_mask <= '0;
      row_mask <= '0;
    end else if (e_move) begin
      if (e_group == LAST_GROUP) begin
        upper_mask <= row_mask;
        upper_mask[N * (GROUPS - 1) +: N] <= e_current;
      end
      for (int g = 0; g < GROUPS; g++) begin
        if (int'(e_group) == g) begin
          row_mask[N * g +: N] <= e_current;
        end
      end
    end
  end

  // ---------------------------------------------------------------------
  // Stage one: structure and pixel scan
  logic row_zero;
  logic [N-1:0] u;
  logic [N-1:0] c;
  logic u_before;
  logic u_after;
  logic c_after;
  logic [N-1:0] u_start;
  logic [N-1:0] c_end;
  logic [N-1:0] linked;
  logic [N-1:0] block_end;
  logic [N-1:0] seg_start;
  logic [N-1:0] blk_start;
  bundle_t [P-1:0] pixel_items;
  logic [P-1:0] pixel_present;
  logic [P-1:0] pixel_odd;
  logic [P-1:0] deposit_odd;
  bundle_t [P:0] pixel_sums;
  logic [P-1:0] item_present;
  logic [P-1:0] item_straddle;
  logic [P*SLOT_BITS-1:0] item_slot;
  logic [P*2-1:0] item_offset;
  logic [P-1:0] item_column_odd;
  logic [SLOT_BITS-1:0] straddle_slot;
  logic [5:0] first_column;

  // The row mask with a blank column on either side
  logic [65:0] upper_padded;

  assign upper_padded = {1'b0, upper_mask, 1'b0};
  assign row_zero = e_y == 6'd0 && !e_blank;
  assign first_column = 6'(N * int'(e_group));

  always_comb begin
    u = row_zero ? '0 : upper_mask[N * int'(e_group) +: N];
    c = e_current;
    u_before = !row_zero && upper_padded[N * int'(e_group)];
    u_after = !row_zero && upper_padded[N * int'(e_group) + N + 1];
    c_after = c[N-1] && e_next_defect;
    for (int i = 0; i < N; i++) begin
      logic u_left;
      logic u_right;
      logic c_right;
      u_left = i == 0 ? u_before : u[i - 1];
      u_right = i == N - 1 ? u_after : u[i + 1];
      c_right = i == N - 1 ? c_after : c[i + 1];
      u_start[i] = u[i] && !u_left;
      c_end[i] = c[i] && !c_right;
      linked[i] = (u[i] && u_right) || (c[i] && c_right);
      block_end[i] = (u[i] || c[i]) && !linked[i];
    end
    for (int i = 0; i < N; i++) begin
      seg_start[i] = i == 0 ? 1'b1 : (c_end[i - 1] || block_end[i - 1]);
      blk_start[i] = i == 0 ? 1'b1 : block_end[i - 1];
    end
  end

  // End of the upper run that leaves the group to the right
  always_comb begin
    logic found;
    straddle_slot = SLOT_BITS'(31);
    found = 1'b0;
    for (int col = 0; col < 64; col++) begin
      if (!found && col > int'(first_column) + N - 1 && !upper_mask[col]) begin
        straddle_slot = SLOT_BITS'((col - 1) / 2);
        found = 1'b1;
      end
    end
  end

  // Upper items: one upper run can start in each pair, and its entry sits in
  // the pair of its last column
  always_comb begin
    for (int k = 0; k < P; k++) begin
      logic found;
      int end_column;
      item_present[k] = u_start[2 * k] || u_start[2 * k + 1];
      item_column_odd[k] = !u_start[2 * k];
      found = 1'b0;
      end_column = N - 1;
      for (int j = 2 * k; j < N; j++) begin
        if (!found && j >= 2 * k + int'(item_column_odd[k]) && !(j == N - 1 ? u_after : u[j + 1])) begin
          end_column = j;
          found = 1'b1;
        end
      end
      item_straddle[k] = item_present[k] && !found;
      item_offset[2 * k +: 2] = 2'(end_column / 2);
      item_slot[SLOT_BITS * k +: SLOT_BITS] = found ? SLOT_BITS'((int'(first_column) + end_column) / 2) : straddle_slot;
    end
  end

  // Pixel items, one per pair at its first labeled column, and the sums at
  // each pair's deposit column (where its run ends) and at the right edge
  always_comb begin
    for (int k = 0; k < P; k++) begin
      pixel_present[k] = c[2 * k] || c[2 * k + 1];
      pixel_odd[k] = !c[2 * k];
      deposit_odd[k] = !c_end[2 * k];
      pixel_items[k].area = 13'(c[2 * k]) + 13'(c[2 * k + 1]);
      pixel_items[k].x_min = first_column + 6'(c[2 * k] ? 2 * k : 2 * k + 1);
      pixel_items[k].x_max = first_column + 6'(c[2 * k + 1] ? 2 * k + 1 : 2 * k);
      pixel_items[k].y_min = e_y;
      pixel_items[k].pit = e_pairs[k].pit;
      pixel_items[k].bump = e_pairs[k].bump;
      pixel_items[k].strong_flag = e_pairs[k].strong_flag;
      pixel_items[k].peak = e_pairs[k].peak;
    end
  end

  logic [N-1:0] restart_after;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      restart_after[i] = c_end[i] || block_end[i];
    end
  end

  sdd_labeler_scan u_pixel_scan (
    .items(pixel_items),
    .present(pixel_present),
    .odd(pixel_odd),
    .restart_after(restart_after),
    .output_odd(deposit_odd),
    .sums(pixel_sums)
  );

  // Stage one register
  logic r1_valid;
  logic [N-1:0] r1_c;
  logic [N-1:0] r1_c_end;
  logic [N-1:0] r1_linked;
  logic [N-1:0] r1_block_end;
  logic [N-1:0] r1_seg_start;
  logic [N-1:0] r1_blk_start;
  logic [N-1:0] r1_new;
  logic [N*8-1:0] r1_labels;
  bundle_t [P:0] r1_pixel_sums;
  logic [P-1:0] r1_item_present;
  logic [P-1:0] r1_item_odd;
  logic [P-1:0] r1_item_straddle;
  logic [P*SLOT_BITS-1:0] r1_item_slot;
  logic [P*2-1:0] r1_item_offset;
  logic [5:0] r1_y;
  logic [GROUP_BITS-1:0] r1_group;
  logic r1_blank;
  logic r1_last;

  logic r2_load;
  logic r2_free;
  logic r1_hazard;

  assign r1_free = !r1_valid || r2_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r1_valid <= 1'b0;
    end else if (r1_load) begin
      r1_valid <= 1'b1;
    end else if (r2_load) begin
      r1_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (r1_load) begin
      r1_c <= c;
      r1_c_end <= c_end;
      r1_linked <= linked;
      r1_block_end <= block_end;
      r1_seg_start <= seg_start;
      r1_blk_start <= blk_start;
      r1_new <= e_new;
      r1_labels <= e_labels;
      r1_pixel_sums <= pixel_sums;
      r1_item_present <= item_present;
      r1_item_odd <= item_column_odd;
      r1_item_straddle <= item_straddle;
      r1_item_slot <= item_slot;
      r1_item_offset <= item_offset;
      r1_y <= e_y;
      r1_group <= e_group;
      r1_blank <= e_blank;
      r1_last <= e_last;
    end
  end

  // ---------------------------------------------------------------------
  // Stage two: entry read and upper scan
  bundle_t [P-1:0] upper_items;
  bundle_t [P:0] upper_sums;
  logic [P*8-1:0] item_root_read;
  logic [SLOT_BITS-1:0] random_slot;
  bundle_t random_bundle;
  logic o_busy;
  logic o_acting;

  logic [SLOT_BITS-1:0] r1_straddle_slot;

  always_comb begin
    r1_straddle_slot = '0;
    for (int k = 0; k < P; k++) begin
      if (r1_item_straddle[k]) begin
        r1_straddle_slot = r1_item_slot[SLOT_BITS * k +: SLOT_BITS];
      end
    end
  end

  logic [SLOT_BITS-1:0] o_slot;

  // The read port for a random slot serves the straddling run in stage two
  // and the orphan step, which never run in the same cycle
  assign random_slot = o_acting ? o_slot : r1_straddle_slot;
  assign random_bundle = slot_bundle[random_slot];

  // The group's own slots come through one mux per pair position
  bundle_t [P-1:0] group_bundle;
  logic [P*8-1:0] group_root;

  always_comb begin
    for (int p = 0; p < P; p++) begin
      group_bundle[p] = slot_bundle[P * int'(r1_group) + p];
      group_root[8 * p +: 8] = slot_root[P * int'(r1_group) + p];
    end
  end

  always_comb begin
    for (int k = 0; k < P; k++) begin
      logic [1:0] offset;
      offset = r1_item_offset[2 * k +: 2];
      upper_items[k] = r1_item_straddle[k] ? random_bundle : group_bundle[offset];
      item_root_read[8 * k +: 8] = r1_item_straddle[k] ? slot_root[random_slot] : group_root[8 * offset +: 8];
    end
  end

  logic [N-1:0] r1_restart_after;
  logic [P-1:0] r1_deposit_odd;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      r1_restart_after[i] = i == N - 1 ? r1_c_end[i] || r1_block_end[i] : r1_seg_start[i + 1];
    end
    for (int k = 0; k < P; k++) begin
      r1_deposit_odd[k] = !r1_c_end[2 * k];
    end
  end

  sdd_labeler_scan u_upper_scan (
    .items(upper_items),
    .present(r1_item_present),
    .odd(r1_item_odd),
    .restart_after(r1_restart_after),
    .output_odd(r1_deposit_odd),
    .sums(upper_sums)
  );

  // Stage two register
  logic r2_valid;
  logic [N-1:0] r2_c;
  logic [N-1:0] r2_c_end;
  logic [N-1:0] r2_linked;
  logic [N-1:0] r2_block_end;
  logic [N-1:0] r2_seg_start;
  logic [N-1:0] r2_blk_start;
  logic [N-1:0] r2_new;
  logic [N*8-1:0] r2_labels;
  bundle_t [P:0] r2_pixel_sums;
  bundle_t [P:0] r2_upper_sums;
  bundle_t [P-1:0] r2_upper_raw;
  logic [P-1:0] r2_item_present;
  logic [P-1:0] r2_item_odd;
  logic [P-1:0] r2_item_straddle;
  logic [P*SLOT_BITS-1:0] r2_item_slot;
  logic [P*8-1:0] r2_item_root;
  logic [GROUP_BITS-1:0] r2_group;
  logic [5:0] r2_y;
  logic r2_blank;
  logic r2_last;

  logic l_take;
  logic [P*8-1:0] item_root_renamed;

  assign r2_free = !r2_valid || l_take;
  assign r2_load = r1_valid && r2_free && !r1_hazard && !o_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r2_valid <= 1'b0;
    end else if (r2_load) begin
      r2_valid <= 1'b1;
    end else if (l_take) begin
      r2_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (r2_load) begin
      r2_c <= r1_c;
      r2_c_end <= r1_c_end;
      r2_linked <= r1_linked;
      r2_block_end <= r1_block_end;
      r2_seg_start <= r1_seg_start;
      r2_blk_start <= r1_blk_start;
      r2_new <= r1_new;
      r2_labels <= r1_labels;
      r2_pixel_sums <= r1_pixel_sums;
      r2_item_present <= r1_item_present;
      r2_item_odd <= r1_item_odd;
      r2_item_straddle <= r1_item_straddle;
      r2_item_slot <= r1_item_slot;
      r2_group <= r1_group;
      r2_y <= r1_y;
      r2_blank <= r1_blank;
      r2_last <= r1_last;
    end
  end

  // Item roots take the renames of the cycle in which they are read
  always_ff @(posedge clk) begin
    if (r2_load) begin
      r2_item_root <= item_root_renamed;
    end
  end

  // The orphan step adds to an entry that stage two has already read by
  // adding to the item and to the sum that holds it
  logic o_patch;
  logic [P:0] patch_sums;
  logic [P-1:0] patch_items;
  bundle_t o_bundle;

  always_ff @(posedge clk) begin
    for (int m = 0; m <= P; m++) begin
      if (r2_load) begin
        r2_upper_sums[m] <= upper_sums[m];
      end else if (o_patch && patch_sums[m]) begin
        r2_upper_sums[m] <= combine(r2_upper_sums[m], o_bundle);
      end
    end
    for (int k = 0; k < P; k++) begin
      if (r2_load) begin
        r2_upper_raw[k] <= upper_items[k];
      end else if (o_patch && patch_items[k]) begin
        r2_upper_raw[k] <= combine(r2_upper_raw[k], o_bundle);
      end
    end
  end

  // ---------------------------------------------------------------------
  // Carry: the block that is open at the right edge of the last group
  logic carry_open;
  logic carry_current;
  logic [7:0] carry_root;
  bundle_t carry_sum;

  // Arm and orphan stage
  logic arm_valid;
  logic [7:0] arm_root;
  bundle_t arm_bundle;
  logic [5:0] arm_y;

  logic [ITEMS-1:0] os_valid;
  logic [ITEMS*8-1:0] os_root;
  bundle_t [ITEMS-1:0] os_bundle;
  logic [5:0] os_y;

  // ---------------------------------------------------------------------
  // Stage three: sums, roots and writes
  // Sums at each pair's deposit column and at the right edge, with the
  // carry in the group's first segment
  bundle_t [P:0] value;
  logic [N*4-1:0] blk;
  logic [N-1:0] first_segment;

  always_comb begin
    logic open_segment;
    logic [3:0] index;
    open_segment = 1'b1;
    index = '0;
    for (int i = 0; i < N; i++) begin
      if (r2_seg_start[i] && i != 0) begin
        open_segment = 1'b0;
      end
      if (r2_blk_start[i] && i != 0) begin
        index = index + 4'd1;
      end
      blk[4 * i +: 4] = index;
      first_segment[i] = open_segment;
    end
    for (int k = 0; k <= P; k++) begin
      logic [$clog2(N)-1:0] column;
      column = k == P ? $clog2(N)'(N - 1) : $clog2(N)'(2 * k + int'(!r2_c_end[2 * k]));
      value[k] = combine(combine(r2_pixel_sums[k], r2_upper_sums[k]), first_segment[column] ? carry_sum : BUNDLE_EMPTY);
    end
  end

  // Items: the upper runs that start in the group, and the carry as item P
  logic [ITEMS-1:0] item_valid;
  logic [ITEMS*8-1:0] item_root;
  logic [ITEMS*4-1:0] item_blk;
  logic [ITEMS*3-1:0] item_column;
  logic [ITEMS-1:0] reach [ITEMS];
  logic [ITEMS*8-1:0] item_min;
  logic [ITEMS-1:0] item_loser;

  always_comb begin
    for (int k = 0; k < P; k++) begin
      item_valid[k] = r2_item_present[k];
      item_root[8 * k +: 8] = r2_item_root[8 * k +: 8];
      item_column[3 * k +: 3] = 3'(2 * k + int'(r2_item_odd[k]));
      item_blk[4 * k +: 4] = blk[4 * (2 * k + int'(r2_item_odd[k])) +: 4];
    end
    item_valid[P] = carry_open;
    item_root[8 * P +: 8] = carry_root;
    item_column[3 * P +: 3] = '0;
    item_blk[4 * P +: 4] = '0;
  end

  // Blocks that share a root belong to one region, so items are joined by
  // block or by root and the relation is closed over paths of up to four
  always_comb begin
    logic [ITEMS-1:0] step [ITEMS];
    logic [ITEMS-1:0] twice [ITEMS];
    for (int j = 0; j < ITEMS; j++) begin
      for (int k = 0; k < ITEMS; k++) begin
        step[j][k] = item_valid[j] && item_valid[k]
          && (item_blk[4 * j +: 4] == item_blk[4 * k +: 4] || item_root[8 * j +: 8] == item_root[8 * k +: 8]);
      end
    end
    for (int j = 0; j < ITEMS; j++) begin
      for (int k = 0; k < ITEMS; k++) begin
        twice[j][k] = step[j][k];
        for (int m = 0; m < ITEMS; m++) begin
          twice[j][k] = twice[j][k] || (step[j][m] && step[m][k]);
        end
      end
    end
    for (int j = 0; j < ITEMS; j++) begin
      for (int k = 0; k < ITEMS; k++) begin
        reach[j][k] = twice[j][k];
        for (int m = 0; m < ITEMS; m++) begin
          reach[j][k] = reach[j][k] || (twice[j][m] && twice[m][k]);
        end
      end
    end
  end

  always_comb begin
    for (int j = 0; j < ITEMS; j++) begin
      logic [7:0] smallest;
      smallest = item_root[8 * j +: 8];
      for (int k = 0; k < ITEMS; k++) begin
        if (reach[j][k] && item_root[8 * k +: 8] < smallest) begin
          smallest = item_root[8 * k +: 8];
        end
      end
      item_min[8 * j +: 8] = smallest;
    end
  end

  // A loser is an item whose root is not its region's smallest, counted once
  always_comb begin
    for (int j = 0; j < ITEMS; j++) begin
      logic repeated;
      repeated = 1'b0;
      for (int k = 0; k < j; k++) begin
        if (item_valid[k] && item_root[8 * k +: 8] == item_root[8 * j +: 8]) begin
          repeated = 1'b1;
        end
      end
      item_loser[j] = item_valid[j] && !repeated && item_root[8 * j +: 8] != item_min[8 * j +: 8];
    end
  end

  // Winner per column: the region's smallest root where the block has an
  // item, otherwise the block's first new label
  logic [N-1:0] column_has_item;
  logic [N*8-1:0] column_item_min;
  logic [N*8-1:0] winner;
  logic [N-1:0] block_current;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      column_has_item[i] = 1'b0;
      column_item_min[8 * i +: 8] = '0;
      for (int j = ITEMS - 1; j >= 0; j--) begin
        if (item_valid[j] && item_blk[4 * j +: 4] == blk[4 * i +: 4]) begin
          column_has_item[i] = 1'b1;
          column_item_min[8 * i +: 8] = item_min[8 * j +: 8];
        end
      end
    end
  end

  always_comb begin
    logic [7:0] first_new;
    logic first_new_valid;
    first_new = '0;
    first_new_valid = 1'b0;
    for (int i = 0; i < N; i++) begin
      if (r2_blk_start[i]) begin
        first_new_valid = 1'b0;
      end
      if (r2_new[i] && !first_new_valid) begin
        first_new = r2_labels[8 * i +: 8];
        first_new_valid = 1'b1;
      end
      winner[8 * i +: 8] = column_has_item[i] ? column_item_min[8 * i +: 8] : first_new;
    end
  end

  // Current pixels per block, with the carry's in the first block, spread
  // back over the block's columns
  always_comb begin
    logic seen;
    logic [N-1:0] forward;
    seen = carry_open && carry_current;
    for (int i = 0; i < N; i++) begin
      if (r2_blk_start[i] && i != 0) begin
        seen = 1'b0;
      end
      seen = seen || r2_c[i];
      forward[i] = seen;
    end
    seen = 1'b0;
    for (int i = N - 1; i >= 0; i--) begin
      if (r2_block_end[i] || i == N - 1) begin
        seen = forward[i];
      end
      block_current[i] = seen;
    end
  end

  // EQ writes: losing items, and new labels that are not their block's
  // winner (a pair starts at most one run)
  localparam int CANDIDATES = ITEMS + P;
  logic [CANDIDATES-1:0] loser_flag;
  logic [CANDIDATES*16-1:0] loser_pair;

  always_comb begin
    for (int j = 0; j < ITEMS; j++) begin
      loser_flag[j] = item_loser[j];
      loser_pair[16 * j +: 16] = {item_root[8 * j +: 8], item_min[8 * j +: 8]};
    end
    for (int k = 0; k < P; k++) begin
      int column;
      column = r2_new[2 * k] ? 2 * k : 2 * k + 1;
      loser_flag[ITEMS + k] = (r2_new[2 * k] || r2_new[2 * k + 1]) && r2_labels[8 * column +: 8] != winner[8 * column +: 8];
      loser_pair[16 * (ITEMS + k) +: 16] = {r2_labels[8 * column +: 8], winner[8 * column +: 8]};
    end
  end

  // The candidates are registered first and packed into the queue's ports
  // in the next cycle, because the roots take most of this one
  logic [CANDIDATES-1:0] eq_flag;
  logic [CANDIDATES*16-1:0] eq_pair;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eq_flag <= '0;
    end else begin
      eq_flag <= l_take ? loser_flag : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (l_take) begin
      eq_pair <= loser_pair;
    end
  end

  always_comb begin
    logic [3:0] count;
    count = '0;
    eq_push_data = '0;
    for (int j = 0; j < CANDIDATES; j++) begin
      for (int p = 0; p < P; p++) begin
        if (eq_flag[j] && int'(count) == p) begin
          eq_push_data[16 * p +: 16] = eq_pair[16 * j +: 16];
        end
      end
      count = count + 4'(eq_flag[j]);
    end
    for (int p = 0; p < P; p++) begin
      eq_push[p] = 4'(p) < count;
    end
  end

  // Root compares of every slot against the items, the arm and the orphan
  // step, shared by the renames and the searches
  logic [SLOTS-1:0] slot_is_item [ITEMS];
  logic [SLOTS-1:0] slot_is_arm;
  logic [SLOTS-1:0] slot_is_orphan;
  logic [7:0] o_root;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      for (int j = 0; j < ITEMS; j++) begin
        slot_is_item[j][s] = slot_valid[s] && slot_root[s] == item_root[8 * j +: 8];
      end
      slot_is_arm[s] = slot_valid[s] && slot_root[s] == arm_root;
      slot_is_orphan[s] = slot_valid[s] && slot_root[s] == o_root;
    end
  end

  function automatic logic [7:0] renamed(logic [7:0] root, logic [ITEMS-1:0] losers, logic [ITEMS*8-1:0] roots,
                                         logic [ITEMS*8-1:0] mins);
    logic [7:0] result;
    result = root;
    for (int j = 0; j < ITEMS; j++) begin
      if (losers[j] && roots[8 * j +: 8] == root) begin
        result = mins[8 * j +: 8];
      end
    end
    return result;
  endfunction

  logic l_rename;
  logic [ITEMS-1:0] rename_active;
  assign rename_active = l_rename ? item_loser : '0;

  always_comb begin
    for (int k = 0; k < P; k++) begin
      item_root_renamed[8 * k +: 8] = renamed(item_root_read[8 * k +: 8], rename_active, item_root, item_min);
    end
  end

  // Orphans, one per item whose block ends here without current pixels
  logic [5:0] close_y;
  logic [SLOTS-1:0] group_slots;
  logic [SLOTS-1:0] read_slots;
  logic [ITEMS-1:0] orphan;
  logic [ITEMS-1:0] alive;
  bundle_t [ITEMS-1:0] orphan_bundle;

  assign close_y = r2_blank ? 6'd63 : r2_y - 6'd1;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      group_slots[s] = s / P == int'(r2_group);
    end
    read_slots = group_slots;
    for (int k = 0; k < P; k++) begin
      if (r2_item_straddle[k]) begin
        read_slots[r2_item_slot[SLOT_BITS * k +: SLOT_BITS]] = 1'b1;
      end
    end
  end

  always_comb begin
    for (int j = 0; j < ITEMS; j++) begin
      logic ends_here;
      logic other_block;
      logic held;
      logic [3:0] own;
      own = item_blk[4 * j +: 4];
      ends_here = !(r2_linked[N-1] && own == blk[4 * (N - 1) +: 4]);
      orphan[j] = item_valid[j] && ends_here && !block_current[$clog2(N)'(item_column[3 * j +: 3])];
      other_block = 1'b0;
      for (int k = 0; k < ITEMS; k++) begin
        if (reach[j][k] && item_blk[4 * k +: 4] != own) begin
          other_block = 1'b1;
        end
      end
      held = (slot_is_item[j] & ~read_slots) != '0;
      held = held || (arm_valid && arm_root == item_root[8 * j +: 8]);
      for (int q = 0; q < ITEMS; q++) begin
        held = held || (os_valid[q] && os_root[8 * q +: 8] == item_root[8 * j +: 8]);
      end
      alive[j] = other_block || held;
      // An orphan block holds its one upper run and nothing else
      orphan_bundle[j] = j == P ? carry_sum : r2_upper_raw[j];
    end
  end

  // ---------------------------------------------------------------------
  // Stage three control
  logic os_clear;

  assign l_take = r2_valid && !o_busy && eq_room && os_clear;
  assign l_rename = l_take;

  // A straddling run whose entry the third stage writes in this cycle is
  // read one cycle later
  always_comb begin
    r1_hazard = 1'b0;
    if (r1_valid && r2_valid && l_take) begin
      for (int k = 0; k < P; k++) begin
        if (r1_item_straddle[k] && group_slots[r1_item_slot[SLOT_BITS * k +: SLOT_BITS]]) begin
          r1_hazard = 1'b1;
        end
      end
    end
  end

  // Carry
  logic o_carry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carry_open <= 1'b0;
      carry_current <= 1'b0;
      carry_root <= '0;
      carry_sum <= BUNDLE_EMPTY;
    end else if (l_take) begin
      carry_open <= r2_linked[N-1];
      carry_current <= r2_linked[N-1] && block_current[N-1];
      carry_root <= winner[8 * (N - 1) +: 8];
      carry_sum <= r2_linked[N-1] && !r2_c_end[N-1] ? value[P] : BUNDLE_EMPTY;
    end else if (o_carry) begin
      carry_sum <= combine(carry_sum, o_bundle);
    end
  end

  // Orphan step state
  typedef enum logic [1:0] {
    STEP_IDLE,
    STEP_DECIDE,
    STEP_ACT
  } step_t;

  step_t step;

  // ---------------------------------------------------------------------
  // Orphan stage. A closing orphan leaves for RS, one a cycle. The arm takes
  // the arm ends of one region, however many, and closes the region once
  // nothing else of it is left. An arm end of another region waits for the
  // orphan step, which adds it to another entry of its region in two cycles
  // while the stages wait.
  logic [ITEMS-1:0] os_close;
  logic [ITEMS-1:0] os_spill;
  logic [ITEMS-1:0] os_close_pick;
  logic [ITEMS-1:0] os_to_arm;
  logic rs_port_busy;

  always_comb begin
    logic found;
    found = 1'b0;
    for (int q = 0; q < ITEMS; q++) begin
      os_close_pick[q] = !found && os_valid[q] && os_close[q];
      found = found || (os_valid[q] && os_close[q]);
    end
    rs_port_busy = found;
  end

  // Arm
  logic [7:0] arm_target;
  bundle_t arm_sum;
  logic arm_alive;
  logic arm_close;

  always_comb begin
    logic taken;
    arm_target = arm_root;
    taken = arm_valid;
    for (int q = 0; q < ITEMS; q++) begin
      if (os_valid[q] && os_spill[q] && !taken) begin
        taken = 1'b1;
        arm_target = os_root[8 * q +: 8];
      end
    end
    for (int q = 0; q < ITEMS; q++) begin
      os_to_arm[q] = os_valid[q] && os_spill[q] && os_root[8 * q +: 8] == arm_target;
    end
  end

  always_comb begin
    bundle_t [ITEMS-1:0] level;
    for (int q = 0; q < ITEMS; q++) begin
      level[q] = os_to_arm[q] ? os_bundle[q] : BUNDLE_EMPTY;
    end
    arm_sum = arm_valid ? arm_bundle : BUNDLE_EMPTY;
    for (int q = 0; q + 1 < ITEMS; q += 2) begin
      arm_sum = combine(arm_sum, combine(level[q], level[q + 1]));
    end
    if (ITEMS % 2 == 1) begin
      arm_sum = combine(arm_sum, level[ITEMS - 1]);
    end
  end

  always_comb begin
    arm_alive = (slot_is_arm != '0) || (carry_open && carry_root == arm_root);
    for (int q = 0; q < ITEMS; q++) begin
      arm_alive = arm_alive || (os_valid[q] && os_root[8 * q +: 8] == arm_root);
    end
  end

  assign arm_close = arm_valid && !arm_alive && !rs_port_busy && step == STEP_IDLE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arm_valid <= 1'b0;
      arm_root <= '0;
      arm_y <= '0;
      arm_bundle <= BUNDLE_EMPTY;
    end else if (arm_close) begin
      arm_valid <= 1'b0;
    end else if (os_to_arm != '0) begin
      arm_valid <= 1'b1;
      arm_root <= arm_target;
      arm_bundle <= arm_sum;
      arm_y <= os_y;
    end else if (arm_valid) begin
      arm_root <= renamed(arm_root, rename_active, item_root, item_min);
    end
  end

  // Orphan step: decide in one cycle, act in the next
  logic [$clog2(ITEMS)-1:0] o_index;
  logic [5:0] o_y;
  logic o_slot_hit;
  logic o_window;
  logic o_other_hit;
  logic [$clog2(ITEMS)-1:0] o_other;
  logic [SLOT_BITS-1:0] o_slot_search;
  logic o_slot_write;
  logic o_merge;
  logic o_close;
  logic [N-1:0] r2_restart_after;
  logic [P-1:0] r2_column_odd;
  logic [P-1:0] r2_element_start;
  logic [P:0] window_sums;
  logic [P-1:0] window_items;
  logic step_pending;

  // Decision registers
  logic [SLOT_BITS-1:0] d_slot;
  logic d_slot_hit;
  logic d_carry;
  logic d_other_hit;
  logic [$clog2(ITEMS)-1:0] d_other;
  logic d_window;
  logic [P:0] d_sums;
  logic [P-1:0] d_items;

  always_comb begin
    logic found;
    found = 1'b0;
    o_index = '0;
    for (int q = 0; q < ITEMS; q++) begin
      if (!found && os_valid[q] && os_spill[q] && !os_to_arm[q]) begin
        found = 1'b1;
        o_index = $clog2(ITEMS)'(q);
      end
    end
    step_pending = found;
  end

  logic [$clog2(ITEMS)-1:0] d_index;

  logic [7:0] act_root;

  // The search looks at the entry picked now, the act at the one decided on
  assign o_acting = step == STEP_ACT;
  always_comb begin
    o_root = '0;
    act_root = '0;
    o_bundle = BUNDLE_EMPTY;
    for (int q = 0; q < ITEMS; q++) begin
      if (o_index == $clog2(ITEMS)'(q)) begin
        o_root = os_root[8 * q +: 8];
      end
      if (d_index == $clog2(ITEMS)'(q)) begin
        act_root = os_root[8 * q +: 8];
        o_bundle = os_bundle[q];
      end
    end
  end
  assign o_y = os_y;

  always_comb begin
    logic [SLOTS-1:0] outside;
    outside = slot_is_orphan & ~(r2_valid ? read_slots : '0);
    o_slot_search = '0;
    o_slot_hit = outside != '0;
    o_window = r2_valid && (slot_is_orphan & read_slots) != '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (outside[s]) begin
        o_slot_search = SLOT_BITS'(s);
      end
    end
    o_other_hit = 1'b0;
    o_other = '0;
    for (int q = ITEMS - 1; q >= 0; q--) begin
      if (os_valid[q] && os_spill[q] && $clog2(ITEMS)'(q) != o_index && os_root[8 * q +: 8] == o_root) begin
        o_other_hit = 1'b1;
        o_other = $clog2(ITEMS)'(q);
      end
    end
    // A window slot is read by one item of the group in stage two. The sums
    // that hold that item are those whose last pair is the item's pair or a
    // later one of the same segment.
    window_items = '0;
    for (int k = 0; k < P; k++) begin
      window_items[k] = r2_item_present[k] && slot_is_orphan[r2_item_slot[SLOT_BITS * k +: SLOT_BITS]];
    end
    for (int m = 0; m <= P; m++) begin
      logic own_first;
      logic usable;
      int last;
      logic covered;
      // Which pair's sum feeds output m, as in the scan
      if (m == P) begin
        last = P - 1;
        usable = !(r2_column_odd[P-1] == 1'b0 && r2_restart_after[N-2]);
      end else begin
        own_first = !r2_c_end[2 * m] || !r2_column_odd[m];
        last = own_first ? m : m - 1;
        if (own_first) begin
          usable = !(!r2_c_end[2 * m] && !r2_column_odd[m] && r2_restart_after[2 * m]);
        end else if (m > 0) begin
          usable = !(r2_restart_after[2 * m - 1] || (!r2_column_odd[m - 1] && r2_restart_after[2 * m - 2]));
        end else begin
          usable = 1'b0;
        end
      end
      covered = 1'b0;
      for (int k = 0; k < P; k++) begin
        logic joined;
        joined = 1'b1;
        for (int j = k + 1; j < P; j++) begin
          if (j <= last && r2_element_start[j]) begin
            joined = 1'b0;
          end
        end
        if (window_items[k] && k <= last && joined) begin
          covered = 1'b1;
        end
      end
      window_sums[m] = usable && covered;
    end
  end

  // Pair positions and segment starts of the upper items, as the scan had them
  always_comb begin
    for (int i = 0; i < N; i++) begin
      r2_restart_after[i] = r2_c_end[i] || r2_block_end[i];
    end
    for (int k = 0; k < P; k++) begin
      r2_column_odd[k] = !r2_item_present[k] || r2_item_odd[k];
    end
    for (int k = 0; k < P; k++) begin
      if (k == 0) begin
        r2_element_start[k] = 1'b1;
      end else begin
        r2_element_start[k] = r2_restart_after[2 * k - 1] || (!r2_column_odd[k - 1] && r2_restart_after[2 * k - 2])
          || (r2_column_odd[k] && r2_restart_after[2 * k]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= STEP_IDLE;
    end else begin
      case (step)
        STEP_IDLE: begin
          if (step_pending) begin
            step <= STEP_DECIDE;
          end
        end
        STEP_DECIDE: begin
          step <= STEP_ACT;
        end
        default: begin
          if (!o_close || !rs_port_busy) begin
            step <= STEP_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (step == STEP_DECIDE) begin
      d_index <= o_index;
      d_slot <= o_slot_search;
      d_slot_hit <= o_slot_hit;
      d_carry <= carry_open && carry_root == o_root;
      d_other_hit <= o_other_hit;
      d_other <= o_other;
      d_window <= o_window;
      d_sums <= window_sums;
      d_items <= window_items;
    end
  end

  // The stages wait from the cycle in which an arm end needs the step
  assign o_busy = step_pending || step != STEP_IDLE;
  assign o_slot_write = step == STEP_ACT && d_slot_hit;
  assign o_carry = step == STEP_ACT && !d_slot_hit && d_carry;
  assign o_merge = step == STEP_ACT && !d_slot_hit && !d_carry && d_other_hit;
  assign o_patch = step == STEP_ACT && !d_slot_hit && !d_carry && !d_other_hit && d_window;
  assign o_close = step == STEP_ACT && !d_slot_hit && !d_carry && !d_other_hit && !d_window;
  assign patch_sums = d_sums;
  assign patch_items = d_items;
  assign o_slot = d_slot;

  // ---------------------------------------------------------------------
  // Line writes
  bundle_t [P-1:0] position_bundle;
  bundle_t o_sum;

  assign o_sum = combine(random_bundle, o_bundle);

  always_comb begin
    for (int p = 0; p < P; p++) begin
      position_bundle[p] = o_acting ? o_sum : value[p];
    end
  end

  logic [SLOTS-1:0] straddle_consumed;

  always_comb begin
    straddle_consumed = '0;
    for (int k = 0; k < P; k++) begin
      if (r2_item_straddle[k]) begin
        straddle_consumed[r2_item_slot[SLOT_BITS * k +: SLOT_BITS]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else if (l_take) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (group_slots[s]) begin
          slot_valid[s] <= r2_c_end[2 * (s % P)] || r2_c_end[2 * (s % P) + 1];
        end else if (straddle_consumed[s]) begin
          slot_valid[s] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if ((l_take && group_slots[s] && (r2_c_end[2 * (s % P)] || r2_c_end[2 * (s % P) + 1]))
          || (o_slot_write && o_slot == SLOT_BITS'(s))) begin
        slot_bundle[s] <= position_bundle[s % P];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      logic [7:0] root;
      root = slot_root[s];
      for (int j = 0; j < ITEMS; j++) begin
        if (rename_active[j] && slot_is_item[j][s]) begin
          root = item_min[8 * j +: 8];
        end
      end
      if (l_take && group_slots[s] && (r2_c_end[2 * (s % P)] || r2_c_end[2 * (s % P) + 1])) begin
        slot_root[s] <= winner[8 * (2 * (s % P) + int'(r2_c_end[2 * (s % P) + 1])) +: 8];
      end else if (l_take) begin
        slot_root[s] <= root;
      end
    end
  end

  // Orphan stage register
  assign os_clear = (os_valid & ~os_close_pick & ~os_to_arm) == '0 && step == STEP_IDLE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      os_valid <= '0;
    end else if (l_take) begin
      os_valid <= orphan;
    end else begin
      for (int q = 0; q < ITEMS; q++) begin
        if (os_close_pick[q] || os_to_arm[q] || (o_acting && !(o_close && rs_port_busy) && $clog2(ITEMS)'(q) == d_index)) begin
          os_valid[q] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (l_take) begin
      for (int j = 0; j < ITEMS; j++) begin
        os_root[8 * j +: 8] <= item_min[8 * j +: 8];
      end
      os_close <= orphan & ~alive;
      os_spill <= orphan & alive;
      os_bundle <= orphan_bundle;
      os_y <= close_y;
    end else if (o_merge) begin
      for (int q = 0; q < ITEMS; q++) begin
        if (d_other == $clog2(ITEMS)'(q)) begin
          os_bundle[q] <= combine(os_bundle[q], o_bundle);
        end
      end
    end
  end

  // ---------------------------------------------------------------------
  // Memory writes, registered: one RS record and up to P EQ entries a cycle
  logic rs_next;
  logic [7:0] rs_next_root;
  bundle_t rs_next_bundle;
  logic [5:0] rs_next_y;

  always_comb begin
    rs_next = 1'b1;
    rs_next_root = arm_root;
    rs_next_bundle = arm_bundle;
    rs_next_y = arm_y;
    if (rs_port_busy) begin
      for (int q = 0; q < ITEMS; q++) begin
        if (os_close_pick[q]) begin
          rs_next_root = os_root[8 * q +: 8];
          rs_next_bundle = os_bundle[q];
        end
      end
      rs_next_y = os_y;
    end else if (o_close) begin
      rs_next_root = act_root;
      rs_next_bundle = o_bundle;
      rs_next_y = o_y;
    end else if (!arm_close) begin
      rs_next = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rs_write <= 1'b0;
    end else begin
      rs_write <= rs_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rs_next) begin
      rs_write_root <= rs_next_root;
      rs_write_record <= make_record(rs_next_bundle, rs_next_y);
    end
  end

  // ---------------------------------------------------------------------
  // Done once the blank row has left and no orphan is pending
  logic blank_finished;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blank_finished <= 1'b0;
    end else if (l_take && r2_last) begin
      blank_finished <= 1'b1;
    end else if (done) begin
      blank_finished <= 1'b0;
    end
  end

  assign done = blank_finished && os_valid == '0 && !arm_valid && !rs_write && eq_flag == '0 && step == STEP_IDLE;

endmodule

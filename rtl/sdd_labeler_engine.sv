// Labeler region engine. It follows the runs of labeled pixels from row to row
// and keeps one entry per run of the previous row in a line of 32 column-pair
// slots: the root label of the run's region and the statistics bundle collected
// for that run. Each group walks the blocks of overlapping runs in three stages
// (pixel scan, entry read and scan, then carry, roots and writes). Merges go to
// the EQ queue and closing regions to the RS queue. An orphan run whose region
// lives on elsewhere hands its bundle to the arm register, or to a list that a
// one-cycle step adds to another entry of the region while the engine waits.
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

  output logic [PAIRS:0] rs_push,
  output logic [(PAIRS+1)*(8+$bits(region_record_t))-1:0] rs_push_data,
  input  logic rs_room,

  output logic done
);

  localparam int N = LANES;
  localparam int P = PAIRS;
  localparam int ITEMS = P + 1;
  localparam int ORPHAN_BITS = $clog2(ORPHAN_DEPTH);
  localparam int RS_WORD = 8 + $bits(region_record_t);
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
  logic [63:0] upper_mask;
  logic [63:0] row_mask;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upper_mask <= '0;
      row_mask <= '0;
    end else if (e_move) begin
      if (e_group == LAST_GROUP) begin
        upper_mask <= row_mask;
        upper_mask[N * int'(e_group) +: N] <= e_current;
      end
      row_mask[N * int'(e_group) +: N] <= e_current;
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
  bundle_t [N-1:0] pixel_items;
  bundle_t [N-1:0] pixel_sums;
  logic [P-1:0] item_present;
  logic [P-1:0] item_straddle;
  logic [P*SLOT_BITS-1:0] item_slot;
  logic [P*2-1:0] item_offset;
  logic [P-1:0] item_column_odd;
  logic [SLOT_BITS-1:0] straddle_slot;
  logic [5:0] first_column;

  assign row_zero = e_y == 6'd0 && !e_blank;
  assign first_column = 6'(N * int'(e_group));

  always_comb begin
    u = row_zero ? '0 : upper_mask[N * int'(e_group) +: N];
    c = e_current;
    u_before = !row_zero && e_group != '0 && upper_mask[N * int'(e_group) - 1];
    u_after = !row_zero && e_group != LAST_GROUP && upper_mask[N * int'(e_group) + N];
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

  // Pixel items, one per pair at its first labeled column
  always_comb begin
    for (int i = 0; i < N; i++) begin
      pixel_items[i] = BUNDLE_EMPTY;
    end
    for (int k = 0; k < P; k++) begin
      bundle_t pixel;
      int column;
      column = c[2 * k] ? 2 * k : 2 * k + 1;
      pixel.area = 13'(c[2 * k]) + 13'(c[2 * k + 1]);
      pixel.x_min = first_column + 6'(column);
      pixel.x_max = first_column + 6'(c[2 * k + 1] ? 2 * k + 1 : 2 * k);
      pixel.y_min = e_y;
      pixel.pit = e_pairs[k].pit;
      pixel.bump = e_pairs[k].bump;
      pixel.strong_flag = e_pairs[k].strong_flag;
      pixel.peak = e_pairs[k].peak;
      if (c[2 * k] || c[2 * k + 1]) begin
        pixel_items[column] = pixel;
      end
    end
  end

  sdd_labeler_scan u_pixel_scan (
    .items(pixel_items),
    .segment_start(seg_start),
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
  bundle_t [N-1:0] r1_pixel_sums;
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
  bundle_t [N-1:0] upper_items;
  bundle_t [N-1:0] upper_sums;
  logic [P*8-1:0] item_root_read;
  logic [SLOT_BITS-1:0] random_slot;
  bundle_t random_bundle;
  logic stage_o;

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
  assign random_slot = stage_o ? o_slot : r1_straddle_slot;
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
    for (int i = 0; i < N; i++) begin
      upper_items[i] = BUNDLE_EMPTY;
    end
    for (int k = 0; k < P; k++) begin
      bundle_t entry;
      logic [1:0] offset;
      offset = r1_item_offset[2 * k +: 2];
      entry = r1_item_straddle[k] ? random_bundle : group_bundle[offset];
      item_root_read[8 * k +: 8] = r1_item_straddle[k] ? slot_root[random_slot] : group_root[8 * offset +: 8];
      if (r1_item_present[k]) begin
        upper_items[2 * k + int'(r1_item_odd[k])] = entry;
      end
    end
  end

  sdd_labeler_scan u_upper_scan (
    .items(upper_items),
    .segment_start(r1_seg_start),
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
  bundle_t [N-1:0] r2_pixel_sums;
  bundle_t [N-1:0] r2_upper_sums;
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
  assign r2_load = r1_valid && r2_free && !r1_hazard && !stage_o;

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
      r2_upper_sums <= upper_sums;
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

  // ---------------------------------------------------------------------
  // Carry: the block that is open at the right edge of the last group
  logic carry_open;
  logic carry_current;
  logic [7:0] carry_root;
  bundle_t carry_sum;

  // Orphan stage, arm and list
  logic [P-1:0] os_valid;
  logic [P*8-1:0] os_root;
  bundle_t [P-1:0] os_bundle;
  logic [P*6-1:0] os_y;

  logic arm_valid;
  logic [7:0] arm_root;
  bundle_t arm_bundle;
  logic [5:0] arm_y;

  logic [ORPHAN_DEPTH-1:0] list_valid;
  logic [7:0] list_root [ORPHAN_DEPTH];
  bundle_t list_bundle [ORPHAN_DEPTH];
  logic [5:0] list_y [ORPHAN_DEPTH];
  logic [ORPHAN_BITS-1:0] list_head;
  logic [ORPHAN_BITS-1:0] list_tail;
  logic [ORPHAN_BITS-1:0] list_tail_next;
  logic [ORPHAN_BITS:0] list_count;

  // Orphan step
  logic [7:0] o_root;
  bundle_t o_bundle;
  logic [5:0] o_y;
  logic o_slot_hit;
  logic o_window;
  logic o_carry;
  logic o_arm;
  logic o_list_hit;
  logic [ORPHAN_BITS-1:0] o_list_index;
  logic o_list_merge;
  logic o_closes;
  logic o_rotate;
  logic pipeline_empty;

  // ---------------------------------------------------------------------
  // Stage three: sums, roots and writes
  bundle_t [N-1:0] value;
  logic [N*4-1:0] blk;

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
      value[i] = combine(combine(r2_pixel_sums[i], r2_upper_sums[i]), open_segment ? carry_sum : BUNDLE_EMPTY);
    end
  end

  // Items: the upper runs that start in the group, and the carry as item P
  logic [ITEMS-1:0] item_valid;
  logic [ITEMS*8-1:0] item_root;
  logic [ITEMS*4-1:0] item_blk;
  logic [ITEMS-1:0] reach [ITEMS];
  logic [ITEMS*8-1:0] item_min;
  logic [ITEMS-1:0] item_loser;

  always_comb begin
    for (int k = 0; k < P; k++) begin
      item_valid[k] = r2_item_present[k];
      item_root[8 * k +: 8] = r2_item_root[8 * k +: 8];
      item_blk[4 * k +: 4] = blk[4 * (2 * k + int'(r2_item_odd[k])) +: 4];
    end
    item_valid[P] = carry_open;
    item_root[8 * P +: 8] = carry_root;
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

  // Current pixels per block, with the carry's in the first block
  always_comb begin
    logic seen;
    logic [N-1:0] reverse;
    seen = carry_open && carry_current;
    for (int i = 0; i < N; i++) begin
      if (r2_blk_start[i] && i != 0) begin
        seen = 1'b0;
      end
      seen = seen || r2_c[i];
      reverse[i] = seen;
    end
    // Spread each block's total back over its columns
    seen = 1'b0;
    for (int i = N - 1; i >= 0; i--) begin
      if (r2_block_end[i] || i == N - 1) begin
        seen = reverse[i];
      end
      block_current[i] = seen;
    end
  end

  // EQ writes: losing items and new labels that are not their block's winner
  logic [ITEMS+N-1:0] loser_flag;
  logic [(ITEMS+N)*16-1:0] loser_pair;

  always_comb begin
    for (int j = 0; j < ITEMS; j++) begin
      loser_flag[j] = item_loser[j];
      loser_pair[16 * j +: 16] = {item_root[8 * j +: 8], item_min[8 * j +: 8]};
    end
    for (int i = 0; i < N; i++) begin
      loser_flag[ITEMS + i] = r2_new[i] && r2_labels[8 * i +: 8] != winner[8 * i +: 8];
      loser_pair[16 * (ITEMS + i) +: 16] = {r2_labels[8 * i +: 8], winner[8 * i +: 8]};
    end
  end

  always_comb begin
    logic [3:0] count;
    count = '0;
    eq_push = '0;
    eq_push_data = '0;
    for (int j = 0; j < ITEMS + N; j++) begin
      if (loser_flag[j] && count < 4'(P)) begin
        eq_push_data[16 * int'(count) +: 16] = loser_pair[16 * j +: 16];
        count = count + 4'd1;
      end
    end
    for (int p = 0; p < P; p++) begin
      eq_push[p] = l_take && 4'(p) < count;
    end
  end

  // Renames of this cycle, applied to every root register
  function automatic logic [7:0] renamed(logic [7:0] root, logic [ITEMS-1:0] losers, logic [ITEMS*8-1:0] roots, logic [ITEMS*8-1:0] mins);
    logic [7:0] result;
    result = root;
    for (int j = 0; j < ITEMS; j++) begin
      if (losers[j] && roots[8 * j +: 8] == root) begin
        result = mins[8 * j +: 8];
      end
    end
    return result;
  endfunction

  logic [ITEMS-1:0] rename_active;
  assign rename_active = l_take ? item_loser : '0;

  always_comb begin
    for (int k = 0; k < P; k++) begin
      item_root_renamed[8 * k +: 8] = renamed(item_root_read[8 * k +: 8], rename_active, item_root, item_min);
    end
  end

  // Orphans: blocks that end here without current pixels
  logic [N-1:0] orphan_column;
  logic [N-1:0] orphan_alive;
  logic [5:0] close_y;
  logic [SLOTS-1:0] group_slots;

  assign close_y = r2_blank ? 6'd63 : r2_y - 6'd1;

  logic [SLOTS-1:0] read_slots;

  always_comb begin
    group_slots = '0;
    group_slots[P * int'(r2_group) +: P] = '1;
    read_slots = group_slots;
    for (int k = 0; k < P; k++) begin
      if (r2_item_straddle[k]) begin
        read_slots[r2_item_slot[SLOT_BITS * k +: SLOT_BITS]] = 1'b1;
      end
    end
  end

  // Whether a root lives on anywhere outside the group being consumed
  function automatic logic held_elsewhere(logic [7:0] root, logic [SLOTS-1:0] exclude);
    logic held;
    held = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      if (slot_valid[s] && !exclude[s] && slot_root[s] == root) begin
        held = 1'b1;
      end
    end
    for (int p = 0; p < P; p++) begin
      if (os_valid[p] && os_root[8 * p +: 8] == root) begin
        held = 1'b1;
      end
    end
    for (int q = 0; q < ORPHAN_DEPTH; q++) begin
      if (list_valid[q] && list_root[q] == root) begin
        held = 1'b1;
      end
    end
    if (arm_valid && arm_root == root) begin
      held = 1'b1;
    end
    return held;
  endfunction

  always_comb begin
    for (int i = 0; i < N; i++) begin
      logic other_block;
      logic [7:0] own_root;
      int own_item;
      orphan_column[i] = r2_block_end[i] && !block_current[i];
      own_item = P;
      for (int j = ITEMS - 1; j >= 0; j--) begin
        if (item_valid[j] && item_blk[4 * j +: 4] == blk[4 * i +: 4]) begin
          own_item = j;
        end
      end
      own_root = item_root[8 * own_item +: 8];
      other_block = 1'b0;
      for (int k = 0; k < ITEMS; k++) begin
        if (reach[own_item][k] && item_blk[4 * k +: 4] != blk[4 * i +: 4]) begin
          other_block = 1'b1;
        end
      end
      orphan_alive[i] = other_block || held_elsewhere(own_root, read_slots);
    end
  end

  // Closing orphans go to the RS queue, living ones to the orphan stage
  logic [P-1:0] close_push;
  logic [P*RS_WORD-1:0] close_data;
  logic [P-1:0] spill_valid;
  logic [P*8-1:0] spill_root;
  bundle_t [P-1:0] spill_bundle;

  always_comb begin
    logic [3:0] closes;
    logic [3:0] spills;
    closes = '0;
    spills = '0;
    close_push = '0;
    close_data = '0;
    spill_valid = '0;
    spill_root = '0;
    for (int p = 0; p < P; p++) begin
      spill_bundle[p] = BUNDLE_EMPTY;
    end
    for (int i = 0; i < N; i++) begin
      if (orphan_column[i]) begin
        if (!orphan_alive[i]) begin
          if (closes < 4'(P)) begin
            close_push[closes[$clog2(P)-1:0]] = 1'b1;
            close_data[RS_WORD * int'(closes) +: RS_WORD] = {winner[8 * i +: 8], make_record(value[i], close_y)};
          end
          closes = closes + 4'd1;
        end else begin
          if (spills < 4'(P)) begin
            spill_valid[spills[$clog2(P)-1:0]] = 1'b1;
            spill_root[8 * int'(spills) +: 8] = winner[8 * i +: 8];
            spill_bundle[spills[$clog2(P)-1:0]] = value[i];
          end
          spills = spills + 4'd1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------
  // Stage three control
  logic list_room;
  logic o_busy;

  assign list_room = list_count <= (ORPHAN_BITS + 1)'(ORPHAN_DEPTH - 2 * P);
  assign l_take = r2_valid && !stage_o && eq_room && rs_room && list_room;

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
      carry_sum <= r2_linked[N-1] && !r2_c_end[N-1] ? value[N-1] : BUNDLE_EMPTY;
    end else if (o_carry) begin
      carry_sum <= combine(carry_sum, o_bundle);
    end
  end

  // ---------------------------------------------------------------------
  // Orphan step

  assign o_root = list_root[list_head];
  assign o_bundle = list_bundle[list_head];
  assign o_y = list_y[list_head];
  assign pipeline_empty = !r1_valid && !r2_valid;
  assign o_busy = list_count != '0 && os_valid == '0 && (r2_valid || pipeline_empty) && rs_room;

  always_comb begin
    o_slot = '0;
    o_slot_hit = 1'b0;
    o_window = 1'b0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (slot_valid[s] && slot_root[s] == o_root) begin
        if (r2_valid && read_slots[s]) begin
          o_window = 1'b1;
        end else begin
          o_slot = SLOT_BITS'(s);
          o_slot_hit = 1'b1;
        end
      end
    end
    o_list_hit = 1'b0;
    o_list_index = '0;
    for (int q = ORPHAN_DEPTH - 1; q >= 0; q--) begin
      if (list_valid[q] && ORPHAN_BITS'(q) != list_head && list_root[q] == o_root) begin
        o_list_hit = 1'b1;
        o_list_index = ORPHAN_BITS'(q);
      end
    end
  end

  logic o_carry_match;
  logic o_arm_free;

  assign o_carry_match = carry_open && carry_root == o_root;
  assign o_arm_free = !arm_valid || arm_root == o_root;
  assign o_carry = o_busy && o_slot_hit == 1'b0 && o_carry_match;
  assign o_arm = o_busy && !o_slot_hit && !o_carry_match && o_arm_free;
  assign o_list_merge = o_busy && !o_slot_hit && !o_carry_match && !o_arm_free && o_list_hit;
  assign o_rotate = o_busy && !o_slot_hit && !o_carry_match && !o_arm_free && !o_list_hit && o_window;
  assign o_closes = o_busy && !o_slot_hit && !o_carry_match && !o_arm_free && !o_list_hit && !o_window;
  // The step freezes the stages only when it changes a bundle
  assign stage_o = o_busy && !o_rotate;

  // ---------------------------------------------------------------------
  // Line writes
  bundle_t [P-1:0] position_bundle;
  bundle_t o_sum;

  assign o_sum = combine(random_bundle, o_bundle);

  always_comb begin
    for (int p = 0; p < P; p++) begin
      logic deposit_odd;
      deposit_odd = r2_c_end[2 * p + 1];
      position_bundle[p] = stage_o ? o_sum : value[2 * p + int'(deposit_odd)];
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
          || (stage_o && o_slot_hit && o_slot == SLOT_BITS'(s))) begin
        slot_bundle[s] <= position_bundle[s % P];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (l_take && group_slots[s] && (r2_c_end[2 * (s % P)] || r2_c_end[2 * (s % P) + 1])) begin
        slot_root[s] <= winner[8 * (2 * (s % P) + int'(r2_c_end[2 * (s % P) + 1])) +: 8];
      end else if (l_take) begin
        slot_root[s] <= renamed(slot_root[s], rename_active, item_root, item_min);
      end
    end
  end

  // ---------------------------------------------------------------------
  // Orphan stage register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      os_valid <= '0;
    end else begin
      os_valid <= l_take ? spill_valid : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (l_take) begin
      for (int p = 0; p < P; p++) begin
        os_root[8 * p +: 8] <= renamed(spill_root[8 * p +: 8], rename_active, item_root, item_min);
      end
      os_bundle <= spill_bundle;
      os_y <= {P{close_y}};
    end
  end

  // Arm: takes the spills of one region and closes it once nothing else of
  // the region is left
  logic [P-1:0] os_to_arm;
  logic [7:0] arm_target;
  logic arm_target_valid;
  bundle_t arm_sum;
  logic arm_alive;
  logic arm_close;

  always_comb begin
    arm_target_valid = arm_valid;
    arm_target = arm_root;
    for (int p = 0; p < P; p++) begin
      if (os_valid[p] && !arm_target_valid) begin
        arm_target_valid = 1'b1;
        arm_target = os_root[8 * p +: 8];
      end
    end
    arm_sum = arm_valid ? arm_bundle : BUNDLE_EMPTY;
    for (int p = 0; p < P; p++) begin
      os_to_arm[p] = os_valid[p] && os_root[8 * p +: 8] == arm_target;
      if (os_to_arm[p]) begin
        arm_sum = combine(arm_sum, os_bundle[p]);
      end
    end
  end

  assign arm_alive = held_elsewhere_arm(arm_root);
  assign arm_close = arm_valid && !arm_alive && os_to_arm == '0 && !o_arm && rs_room;

  function automatic logic held_elsewhere_arm(logic [7:0] root);
    logic held;
    held = carry_open && carry_root == root;
    for (int s = 0; s < SLOTS; s++) begin
      if (slot_valid[s] && slot_root[s] == root) begin
        held = 1'b1;
      end
    end
    for (int q = 0; q < ORPHAN_DEPTH; q++) begin
      if (list_valid[q] && list_root[q] == root) begin
        held = 1'b1;
      end
    end
    return held;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arm_valid <= 1'b0;
      arm_root <= '0;
      arm_y <= '0;
      arm_bundle <= BUNDLE_EMPTY;
    end else begin
      if (arm_close) begin
        arm_valid <= 1'b0;
      end else if (os_to_arm != '0) begin
        arm_valid <= 1'b1;
        arm_root <= renamed(arm_target, rename_active, item_root, item_min);
        arm_bundle <= arm_sum;
        arm_y <= os_y[5:0];
      end else if (o_arm) begin
        arm_valid <= 1'b1;
        arm_root <= o_root;
        arm_bundle <= combine(arm_valid ? arm_bundle : BUNDLE_EMPTY, o_bundle);
        if (!arm_valid || o_y > arm_y) begin
          arm_y <= o_y;
        end
      end else if (arm_valid) begin
        arm_root <= renamed(arm_root, rename_active, item_root, item_min);
      end
    end
  end

  // List of orphans of other regions
  logic [P-1:0] os_to_list;

  always_comb begin
    for (int p = 0; p < P; p++) begin
      os_to_list[p] = os_valid[p] && !os_to_arm[p];
    end
  end

  // Slots taken by this cycle's pushes, in push order behind the tail
  logic [ORPHAN_BITS-1:0] push_slot [P+1];
  logic [ORPHAN_BITS:0] list_count_next;

  always_comb begin
    logic [ORPHAN_BITS-1:0] tail;
    logic [ORPHAN_BITS:0] count;
    tail = list_tail;
    count = list_count;
    if (stage_o || o_rotate) begin
      count = count - (ORPHAN_BITS + 1)'(1);
    end
    push_slot[P] = tail;
    if (o_rotate) begin
      tail = tail + ORPHAN_BITS'(1);
      count = count + (ORPHAN_BITS + 1)'(1);
    end
    for (int p = 0; p < P; p++) begin
      push_slot[p] = tail;
      if (os_to_list[p]) begin
        tail = tail + ORPHAN_BITS'(1);
        count = count + (ORPHAN_BITS + 1)'(1);
      end
    end
    list_tail_next = tail;
    list_count_next = count;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_valid <= '0;
      list_head <= '0;
      list_tail <= '0;
      list_count <= '0;
    end else begin
      if (stage_o || o_rotate) begin
        list_valid[list_head] <= 1'b0;
        list_head <= list_head + ORPHAN_BITS'(1);
      end
      if (o_rotate) begin
        list_valid[push_slot[P]] <= 1'b1;
      end
      for (int p = 0; p < P; p++) begin
        if (os_to_list[p]) begin
          list_valid[push_slot[p]] <= 1'b1;
        end
      end
      list_tail <= list_tail_next;
      list_count <= list_count_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < ORPHAN_DEPTH; q++) begin
      if (l_take) begin
        list_root[q] <= renamed(list_root[q], rename_active, item_root, item_min);
      end
    end
    if (o_list_merge) begin
      list_bundle[o_list_index] <= combine(list_bundle[o_list_index], o_bundle);
      if (o_y > list_y[o_list_index]) begin
        list_y[o_list_index] <= o_y;
      end
    end
    if (o_rotate) begin
      list_root[push_slot[P]] <= o_root;
      list_bundle[push_slot[P]] <= o_bundle;
      list_y[push_slot[P]] <= o_y;
    end
    for (int p = 0; p < P; p++) begin
      if (os_to_list[p]) begin
        list_root[push_slot[p]] <= renamed(os_root[8 * p +: 8], rename_active, item_root, item_min);
        list_bundle[push_slot[p]] <= os_bundle[p];
        list_y[push_slot[p]] <= os_y[6 * p +: 6];
      end
    end
  end

  // RS pushes: the third stage's closes, the orphan step's close and the arm's

  always_comb begin
    rs_push = '0;
    rs_push_data = '0;
    for (int p = 0; p < P; p++) begin
      rs_push[p] = l_take && close_push[p];
      rs_push_data[RS_WORD * p +: RS_WORD] = close_data[RS_WORD * p +: RS_WORD];
    end
    if (o_closes) begin
      rs_push[0] = 1'b1;
      rs_push_data[RS_WORD-1:0] = {o_root, make_record(o_bundle, o_y)};
    end
    rs_push[P] = arm_close;
    rs_push_data[RS_WORD * P +: RS_WORD] = {arm_root, make_record(arm_bundle, arm_y)};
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

  assign done = blank_finished && os_valid == '0 && list_count == '0 && !arm_valid;

endmodule

// Labeler region engine. It follows the runs of labeled pixels from row to row
// in a line of 32 column-pair slots, each holding the index of its run's region
// in a table of open regions, and the table holds each region's root label and
// the statistics of all its pixels so far. Each group passes three stages
// (pixel scan, slot read, then regions and writes): the third stage adds the
// group's pixels to the regions that they join, merges regions into the entry
// of the smallest root, and sends merges to the EQ queue and closing regions to
// RS, one a cycle.
module sdd_labeler_engine
  import sdd_pkg::*;
  import sdd_labeler_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic group_valid,
  output logic group_take,
  input  logic [LANES-1:0] group_current,
  input  logic [LANES-1:0] group_new,
  input  logic [LANES*8-1:0] group_labels,
  input  pair_stats_t [PAIRS-1:0] group_pairs,
  input  logic group_first_defect,
  input  logic [5:0] group_y,
  input  logic [GROUP_BITS-1:0] group_number,
  input  logic group_blank,
  input  logic group_last,

  output logic [PAIRS-1:0] eq_push,
  output logic [PAIRS*16-1:0] eq_push_data,
  input  logic eq_room,

  output logic rs_write,
  output logic [7:0] rs_write_root,
  output bundle_t rs_write_bundle,
  output logic [5:0] rs_write_y_max,

  output logic done
);

  localparam int N = LANES;
  localparam int P = PAIRS;
  localparam int ITEMS = P + 1;
  localparam int DEPOSITS = P + 1;
  localparam int MERGE_PORTS = ITEMS / 2;
  localparam int PORTS = DEPOSITS + MERGE_PORTS;
  localparam logic [GROUP_BITS-1:0] LAST_GROUP = GROUP_BITS'(GROUPS - 1);

  // A deposit holds one run's pixels of one group, all in the group's row,
  // so it needs neither a full area nor a top row of its own
  localparam int DEPOSIT_AREA_BITS = $clog2(N + 1);

  typedef struct packed {
    logic [DEPOSIT_AREA_BITS-1:0] area;
    logic [5:0] x_min;
    logic [5:0] x_max;
    logic pit;
    logic bump;
    logic strong_flag;
    logic [PEAK_BITS-1:0] peak;
  } deposit_t;

  function automatic bundle_t widen(deposit_t part, logic [5:0] y);
    bundle_t sum;
    sum.area = 13'(part.area);
    sum.x_min = part.x_min;
    sum.x_max = part.x_max;
    sum.y_min = y;
    sum.pit = part.pit;
    sum.bump = part.bump;
    sum.strong_flag = part.strong_flag;
    sum.peak = part.peak;
    return sum;
  endfunction

  // ---------------------------------------------------------------------
  // Line of slots and the region table
  logic [SLOTS-1:0] slot_valid;
  logic [INDEX_BITS-1:0] slot_index [SLOTS];

  logic [ENTRIES-1:0] entry_valid;
  logic [7:0] entry_root [ENTRIES];
  bundle_t entry_bundle [ENTRIES];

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

  assign e_complete = e_group == LAST_GROUP || group_valid;
  assign e_next_defect = e_group == LAST_GROUP ? 1'b0 : group_first_defect;
  assign e_move = e_valid && e_complete && r1_free;
  assign group_take = group_valid && (!e_valid || e_move);
  assign r1_load = e_move;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e_valid <= 1'b0;
    end else if (group_take) begin
      e_valid <= 1'b1;
    end else if (e_move) begin
      e_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (group_take) begin
      e_current <= group_current;
      e_new <= group_new;
      e_labels <= group_labels;
      e_pairs <= group_pairs;
      e_y <= group_y;
      e_group <= group_number;
      e_blank <= group_blank;
      e_last <= group_last;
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

  // Slot of the end of the upper run that leaves each group to the right. It
  // is found from the new mask as the mask is written, so that stage one
  // reads it from flops.
  logic [SLOT_BITS-1:0] straddle_end [GROUPS];
  logic [63:0] upper_next;
  logic [SLOT_BITS-1:0] straddle_end_next [GROUPS];

  always_comb begin
    upper_next = row_mask;
    upper_next[N * (GROUPS - 1) +: N] = e_current;
    for (int g = 0; g < GROUPS; g++) begin
      logic found;
      straddle_end_next[g] = SLOT_BITS'(31);
      found = 1'b0;
      for (int col = N * g + N; col < 64; col++) begin
        if (!found && !upper_next[col]) begin
          straddle_end_next[g] = SLOT_BITS'((col - 1) / 2);
          found = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int g = 0; g < GROUPS; g++) begin
        straddle_end[g] <= SLOT_BITS'(31);
      end
    end else if (e_move && e_group == LAST_GROUP) begin
      for (int g = 0; g < GROUPS; g++) begin
        straddle_end[g] <= straddle_end_next[g];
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
      blk_start[i] = i == 0 ? 1'b1 : block_end[i - 1];
    end
  end

  assign straddle_slot = straddle_end[e_group];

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

  // Deposits as stage one registers them
  deposit_t [P:0] pixel_parts;

  always_comb begin
    for (int d = 0; d <= P; d++) begin
      pixel_parts[d].area = DEPOSIT_AREA_BITS'(pixel_sums[d].area);
      pixel_parts[d].x_min = pixel_sums[d].x_min;
      pixel_parts[d].x_max = pixel_sums[d].x_max;
      pixel_parts[d].pit = pixel_sums[d].pit;
      pixel_parts[d].bump = pixel_sums[d].bump;
      pixel_parts[d].strong_flag = pixel_sums[d].strong_flag;
      pixel_parts[d].peak = pixel_sums[d].peak;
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
  logic [N-1:0] r1_blk_start;
  logic [N-1:0] r1_new;
  logic [N*8-1:0] r1_labels;
  deposit_t [P:0] r1_pixel_sums;
  logic [P-1:0] r1_item_present;
  logic [P-1:0] r1_item_odd;
  logic [P-1:0] r1_item_straddle;
  logic [P*SLOT_BITS-1:0] r1_item_slot;
  logic [P*2-1:0] r1_item_offset;
  logic [SLOT_BITS-1:0] r1_straddle_slot;
  logic [SLOTS-1:0] r1_straddle_hot;
  logic [5:0] r1_y;
  logic [GROUP_BITS-1:0] r1_group;
  logic r1_blank;
  logic r1_last;

  logic r2_load;
  logic r2_free;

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
      r1_blk_start <= blk_start;
      r1_new <= e_new;
      r1_labels <= e_labels;
      for (int d = 0; d <= P; d++) begin
        r1_pixel_sums[d] <= pixel_parts[d];
      end
      r1_item_present <= item_present;
      r1_item_odd <= item_column_odd;
      r1_item_straddle <= item_straddle;
      r1_item_slot <= item_slot;
      r1_item_offset <= item_offset;
      r1_straddle_slot <= straddle_slot;
      r1_straddle_hot <= SLOTS'(1) << straddle_slot;
      r1_y <= e_y;
      r1_group <= e_group;
      r1_blank <= e_blank;
      r1_last <= e_last;
    end
  end

  // ---------------------------------------------------------------------
  // Stage two: slot read and the relations of the items
  logic r1_straddles;

  assign r1_straddles = r1_item_straddle != '0;

  // The group's own slots come through one mux per pair position
  logic [INDEX_BITS-1:0] group_index [P];

  always_comb begin
    for (int p = 0; p < P; p++) begin
      group_index[p] = slot_index[P * int'(r1_group) + p];
    end
  end

  logic [INDEX_BITS-1:0] item_index_read [P];

  always_comb begin
    for (int k = 0; k < P; k++) begin
      if (r1_item_straddle[k]) begin
        item_index_read[k] = '0;
        for (int s = 0; s < SLOTS; s++) begin
          item_index_read[k] = item_index_read[k] | (r1_straddle_hot[s] ? slot_index[s] : '0);
        end
      end else begin
        item_index_read[k] = group_index[int'(r1_item_offset[2 * k +: 2])];
      end
    end
  end

  // Blocks of the items, found here for the third stage: which items share a
  // block, the items in the block of each column and of each pair's run end,
  // and the items whose block goes on into the next group
  logic [N*4-1:0] r1_blk;
  logic [ITEMS*4-1:0] r1_item_blk;
  logic [ITEMS-1:0] same_block [ITEMS];
  logic [ITEMS-1:0] column_block [N];
  logic [ITEMS-1:0] pair_block [P];
  logic [ITEMS-1:0] goes_on;

  always_comb begin
    logic [3:0] index;
    index = '0;
    for (int i = 0; i < N; i++) begin
      if (r1_blk_start[i] && i != 0) begin
        index = index + 4'd1;
      end
      r1_blk[4 * i +: 4] = index;
    end
    for (int k = 0; k < P; k++) begin
      r1_item_blk[4 * k +: 4] = r1_blk[4 * (2 * k + int'(r1_item_odd[k])) +: 4];
    end
    r1_item_blk[4 * P +: 4] = '0;
    for (int j = 0; j < ITEMS; j++) begin
      for (int k = 0; k < ITEMS; k++) begin
        same_block[j][k] = r1_item_blk[4 * j +: 4] == r1_item_blk[4 * k +: 4];
      end
      for (int i = 0; i < N; i++) begin
        column_block[i][j] = r1_item_blk[4 * j +: 4] == r1_blk[4 * i +: 4];
      end
      for (int q = 0; q < P; q++) begin
        pair_block[q][j] = r1_item_blk[4 * j +: 4] == r1_blk[4 * (2 * q + int'(r1_c_end[2 * q + 1])) +: 4];
      end
      goes_on[j] = r1_linked[N-1] && r1_item_blk[4 * j +: 4] == r1_blk[4 * (N - 1) +: 4];
    end
  end

  // Stage two register
  logic r2_valid;
  logic [N-1:0] r2_c;
  logic [N-1:0] r2_c_end;
  logic [N-1:0] r2_linked;
  logic [N-1:0] r2_block_end;
  logic [N-1:0] r2_blk_start;
  logic [N-1:0] r2_new;
  logic [N*8-1:0] r2_labels;
  deposit_t [P:0] r2_pixel_sums;
  logic [P-1:0] r2_item_present;
  logic [P-1:0] r2_item_odd;
  logic [P-1:0] r2_item_straddle;
  logic [P*SLOT_BITS-1:0] r2_item_slot;
  logic [P*8-1:0] r2_item_root;
  logic [INDEX_BITS-1:0] r2_item_index [P];
  bundle_t [P-1:0] r2_item_bundle;
  logic [ITEMS-1:0] r2_same_block [ITEMS];
  logic [ITEMS-1:0] r2_column_block [N];
  logic [ITEMS-1:0] r2_pair_block [P];
  logic [ITEMS-1:0] r2_goes_on;
  logic [ITEMS-1:0] r2_root_equal [ITEMS];
  logic [ITEMS-1:0] r2_root_below [ITEMS];
  logic [GROUP_BITS-1:0] r2_group;
  logic [5:0] r2_y;
  logic r2_blank;
  logic r2_last;

  logic l_take;

  assign r2_free = !r2_valid || l_take;
  assign r2_load = r1_valid && r2_free;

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

  // ---------------------------------------------------------------------
  // Carry: the block that is open at the right edge of the last group
  logic carry_open;
  logic carry_current;
  logic [INDEX_BITS-1:0] carry_index;
  logic [7:0] carry_root;
  bundle_t carry_bundle;

  localparam int SET = ITEMS + DEPOSITS;

  // ---------------------------------------------------------------------
  // Stage three: regions, sums and writes
  // Items: the upper runs that start in the group, and the carry as item P
  logic [ITEMS-1:0] item_valid;
  logic [ITEMS*8-1:0] item_root;
  logic [INDEX_BITS-1:0] item_index [ITEMS];
  logic [ITEMS*3-1:0] item_column;
  logic [ITEMS-1:0] reach [ITEMS];
  logic [ITEMS*8-1:0] item_min;
  logic [INDEX_BITS-1:0] item_min_index [ITEMS];
  logic [ITEMS-1:0] item_repeated;
  logic [ITEMS-1:0] item_loser;

  always_comb begin
    for (int k = 0; k < P; k++) begin
      item_valid[k] = r2_item_present[k];
      item_root[8 * k +: 8] = r2_item_root[8 * k +: 8];
      item_index[k] = r2_item_index[k];
      item_column[3 * k +: 3] = 3'(2 * k + int'(r2_item_odd[k]));
    end
    item_valid[P] = carry_open;
    item_root[8 * P +: 8] = carry_root;
    item_index[P] = carry_index;
    item_column[3 * P +: 3] = '0;
  end

  // Blocks that share a root belong to one region, so items are joined by
  // block or by root, and the relation is closed by squaring it until it
  // covers the longest path between items
  localparam int SQUARINGS = $clog2(ITEMS - 1);

  always_comb begin
    logic [ITEMS-1:0] joined [ITEMS];
    logic [ITEMS-1:0] wider [ITEMS];
    for (int j = 0; j < ITEMS; j++) begin
      for (int k = 0; k < ITEMS; k++) begin
        joined[j][k] = item_valid[j] && item_valid[k]
          && (r2_same_block[j][k] || r2_root_equal[j][k]);
      end
    end
    for (int level = 0; level < SQUARINGS; level++) begin
      for (int j = 0; j < ITEMS; j++) begin
        for (int k = 0; k < ITEMS; k++) begin
          wider[j][k] = joined[j][k];
          for (int m = 0; m < ITEMS; m++) begin
            wider[j][k] = wider[j][k] || (joined[j][m] && joined[m][k]);
          end
        end
      end
      joined = wider;
    end
    reach = joined;
  end

  // Smallest root of each item's region and its entry, from the order found
  // in stage two. Every item of the region with no other item below it holds
  // that root, and a root has one entry.
  always_comb begin
    for (int j = 0; j < ITEMS; j++) begin
      item_min[8 * j +: 8] = item_valid[j] ? '0 : item_root[8 * j +: 8];
      item_min_index[j] = '0;
      for (int k = 0; k < ITEMS; k++) begin
        logic smallest;
        smallest = reach[j][k];
        for (int m = 0; m < ITEMS; m++) begin
          if (reach[j][m] && r2_root_below[m][k]) begin
            smallest = 1'b0;
          end
        end
        if (smallest) begin
          item_min[8 * j +: 8] = item_min[8 * j +: 8] | item_root[8 * k +: 8];
          item_min_index[j] = item_min_index[j] | item_index[k];
        end
      end
    end
  end

  // A loser is an item whose root is not its region's smallest, counted once
  always_comb begin
    for (int j = 0; j < ITEMS; j++) begin
      logic beaten;
      item_repeated[j] = 1'b0;
      for (int k = 0; k < j; k++) begin
        if (item_valid[k] && r2_root_equal[k][j]) begin
          item_repeated[j] = 1'b1;
        end
      end
      beaten = 1'b0;
      for (int k = 0; k < ITEMS; k++) begin
        beaten = beaten || (reach[j][k] && r2_root_below[k][j]);
      end
      item_loser[j] = item_valid[j] && !item_repeated[j] && beaten;
    end
  end

  // Winner per column: the region's smallest root where the block has an
  // item, otherwise the block's first new label
  logic [N-1:0] column_has_item;
  logic [N*8-1:0] column_item_min;
  logic [INDEX_BITS-1:0] column_item_index [N];
  logic [N*8-1:0] winner;
  logic [N-1:0] block_current;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      column_has_item[i] = 1'b0;
      column_item_min[8 * i +: 8] = '0;
      column_item_index[i] = '0;
      for (int j = ITEMS - 1; j >= 0; j--) begin
        if (item_valid[j] && r2_column_block[i][j]) begin
          column_has_item[i] = 1'b1;
          column_item_min[8 * i +: 8] = item_min[8 * j +: 8];
          column_item_index[i] = item_min_index[j];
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

  // Deposits: the current pixels of each run that ends in a pair, and of the
  // run that goes on at the right edge. A deposit whose block has no item
  // starts a new region.
  logic [DEPOSITS-1:0] deposit;
  logic [DEPOSITS-1:0] deposit_new;
  logic [ITEMS-1:0] deposit_block [DEPOSITS];
  logic [$clog2(N)-1:0] deposit_column [DEPOSITS];

  always_comb begin
    for (int d = 0; d < P; d++) begin
      deposit[d] = r2_c_end[2 * d] || r2_c_end[2 * d + 1];
      deposit_column[d] = $clog2(N)'(2 * d + int'(r2_c_end[2 * d + 1]));
      deposit_block[d] = r2_pair_block[d] & item_valid;
    end
    deposit[P] = r2_c[N-1] && !r2_c_end[N-1];
    deposit_column[P] = $clog2(N)'(N - 1);
    deposit_block[P] = r2_goes_on & item_valid;
    for (int d = 0; d < DEPOSITS; d++) begin
      deposit_new[d] = deposit[d] && deposit_block[d] == '0;
    end
  end

  // Free entries, the first DEPOSITS of them found from the valid bits alone,
  // and the n-th free entry goes to the n-th new region
  logic [ENTRIES-1:0] free_hot [DEPOSITS];
  logic [INDEX_BITS-1:0] free_index [DEPOSITS];
  logic [DEPOSITS-1:0] free_found;
  logic [ENTRIES-1:0] take_hot [DEPOSITS];
  logic [INDEX_BITS-1:0] take_index [DEPOSITS];
  logic take_short;

  always_comb begin
    logic [ENTRIES-1:0] left;
    left = ~entry_valid;
    for (int n = 0; n < DEPOSITS; n++) begin
      logic seen;
      seen = 1'b0;
      free_index[n] = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        free_hot[n][e] = left[e] && !seen;
        if (left[e] && !seen) begin
          free_index[n] = INDEX_BITS'(e);
        end
        seen = seen || left[e];
      end
      free_found[n] = seen;
      left = left & ~free_hot[n];
    end
  end

  always_comb begin
    int rank;
    rank = 0;
    take_short = 1'b0;
    for (int d = 0; d < DEPOSITS; d++) begin
      take_hot[d] = '0;
      take_index[d] = '0;
      for (int n = 0; n < DEPOSITS; n++) begin
        if (rank == n) begin
          take_hot[d] = deposit_new[d] ? free_hot[n] : '0;
          take_index[d] = free_index[n];
          take_short = take_short || (deposit_new[d] && !free_found[n]);
        end
      end
      rank = rank + int'(deposit_new[d]);
    end
  end

  // The table never fills, by the bound of the labeler's section
  always_ff @(posedge clk) begin
    if (l_take) begin
      assert (!take_short);
    end
  end

  // Index and root that each deposit's run takes
  logic [INDEX_BITS-1:0] deposit_index [DEPOSITS];
  logic [7:0] deposit_root [DEPOSITS];

  always_comb begin
    for (int d = 0; d < DEPOSITS; d++) begin
      deposit_index[d] = column_has_item[deposit_column[d]] ? column_item_index[deposit_column[d]] : take_index[d];
      deposit_root[d] = winner[8 * int'(deposit_column[d]) +: 8];
    end
  end

  // Entries of the items: read by stage two, and the carry's own copy
  bundle_t [ITEMS-1:0] item_bundle;
  logic [5:0] region_y_min [ITEMS];

  always_comb begin
    for (int k = 0; k < P; k++) begin
      item_bundle[k] = r2_item_bundle[k];
    end
    item_bundle[P] = carry_bundle;
    for (int j = 0; j < ITEMS; j++) begin
      region_y_min[j] = '0;
      for (int k = 0; k < ITEMS; k++) begin
        logic smallest;
        smallest = reach[j][k];
        for (int m = 0; m < ITEMS; m++) begin
          if (reach[j][m] && r2_root_below[m][k]) begin
            smallest = 1'b0;
          end
        end
        if (smallest) begin
          region_y_min[j] = region_y_min[j] | item_bundle[k].y_min;
        end
      end
    end
  end

  // Sum of each item's region: its entries, each taken once, and its
  // deposits. Every part is compared with every other once for the whole
  // group, straight from the flops, and each region then picks its extremes
  // among its own parts, so the compares do not wait for the regions. Of
  // equal extremes the first part wins, which gives the same value. y_min is
  // left out, because a region's top row is the row in which its root was
  // created, which its root's entry holds.
  bundle_t [SET-1:0] part;
  logic [SET-1:0] lower_x [SET];
  logic [SET-1:0] higher_x [SET];
  logic [SET-1:0] higher_peak [SET];
  logic [SET-1:0] region_part [ITEMS];
  bundle_t [ITEMS-1:0] region_sum;

  always_comb begin
    for (int k = 0; k < ITEMS; k++) begin
      part[k] = item_bundle[k];
    end
    for (int d = 0; d < DEPOSITS; d++) begin
      part[ITEMS + d] = widen(r2_pixel_sums[d], r2_y);
    end
    for (int i = 0; i < SET; i++) begin
      for (int k = 0; k < SET; k++) begin
        if (k < i) begin
          lower_x[i][k] = part[i].x_min < part[k].x_min;
          higher_x[i][k] = part[i].x_max > part[k].x_max;
          higher_peak[i][k] = part[i].peak > part[k].peak;
        end else begin
          lower_x[i][k] = part[i].x_min <= part[k].x_min;
          higher_x[i][k] = part[i].x_max >= part[k].x_max;
          higher_peak[i][k] = part[i].peak >= part[k].peak;
        end
      end
    end
  end

  // Areas: each deposit counts with the first item of its block, and the
  // area of every set of items is added up while the regions are found, so
  // that a region only picks its set's sum
  logic [12:0] item_area [ITEMS];
  logic [12:0] subset_area [2**ITEMS];

  always_comb begin
    for (int k = 0; k < ITEMS; k++) begin
      item_area[k] = item_valid[k] && !item_repeated[k] ? part[k].area : '0;
    end
    for (int d = 0; d < DEPOSITS; d++) begin
      logic owned;
      owned = 1'b0;
      for (int k = 0; k < ITEMS; k++) begin
        if (deposit[d] && deposit_block[d][k] && !owned) begin
          item_area[k] = item_area[k] + 13'(r2_pixel_sums[d].area);
          owned = 1'b1;
        end
      end
    end
    for (int members = 0; members < 2**ITEMS; members++) begin
      subset_area[members] = '0;
      for (int k = 0; k < ITEMS; k++) begin
        if (members[k]) begin
          subset_area[members] = subset_area[members] + item_area[k];
        end
      end
    end
  end

  always_comb begin
    for (int j = 0; j < ITEMS; j++) begin
      for (int k = 0; k < ITEMS; k++) begin
        region_part[j][k] = reach[j][k] && !item_repeated[k];
      end
      for (int d = 0; d < DEPOSITS; d++) begin
        region_part[j][ITEMS + d] = deposit[d] && (reach[j] & deposit_block[d]) != '0;
      end
      region_sum[j] = '0;
      region_sum[j].area = subset_area[reach[j]];
      region_sum[j].y_min = region_y_min[j];
      for (int i = 0; i < SET; i++) begin
        if (region_part[j][i]) begin
          region_sum[j].pit = region_sum[j].pit | part[i].pit;
          region_sum[j].bump = region_sum[j].bump | part[i].bump;
          region_sum[j].strong_flag = region_sum[j].strong_flag | part[i].strong_flag;
        end
        if (region_part[j][i] && (lower_x[i] | ~region_part[j]) == '1) begin
          region_sum[j].x_min = region_sum[j].x_min | part[i].x_min;
        end
        if (region_part[j][i] && (higher_x[i] | ~region_part[j]) == '1) begin
          region_sum[j].x_max = region_sum[j].x_max | part[i].x_max;
        end
        if (region_part[j][i] && (higher_peak[i] | ~region_part[j]) == '1) begin
          region_sum[j].peak = region_sum[j].peak | part[i].peak;
        end
      end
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

  // Slots that hold each item's entry, shared by the renames and the checks
  // for a region's other runs
  logic [SLOTS-1:0] slot_is_item [ITEMS];

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      for (int j = 0; j < ITEMS; j++) begin
        slot_is_item[j][s] = slot_valid[s] && slot_index[s] == item_index[j];
      end
    end
  end

  function automatic logic [INDEX_BITS-1:0] renamed(logic [INDEX_BITS-1:0] index, logic [ITEMS-1:0] losers,
                                                    logic [INDEX_BITS-1:0] indexes [ITEMS],
                                                    logic [INDEX_BITS-1:0] winners [ITEMS]);
    logic [INDEX_BITS-1:0] result;
    result = index;
    for (int j = 0; j < ITEMS; j++) begin
      if (losers[j] && indexes[j] == index) begin
        result = winners[j];
      end
    end
    return result;
  endfunction

  logic [ITEMS-1:0] rename_active;
  assign rename_active = l_take ? item_loser : '0;

  // Orphans, one per item whose block ends here without current pixels
  logic [5:0] close_y;
  logic [SLOTS-1:0] group_slots;
  logic [SLOTS-1:0] read_slots;
  logic [ITEMS-1:0] orphan;
  logic [ITEMS-1:0] keeps;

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

  // An item keeps its region alive when its block goes on, or when a slot
  // outside those read for this group holds its entry
  always_comb begin
    for (int j = 0; j < ITEMS; j++) begin
      logic ends_here;
      logic held;
      ends_here = !r2_goes_on[j];
      orphan[j] = item_valid[j] && ends_here && !block_current[$clog2(N)'(item_column[3 * j +: 3])];
      held = (slot_is_item[j] & ~read_slots) != '0;
      keeps[j] = item_valid[j] && (!orphan[j] || held);
    end
  end

  // Regions of the group, each led by its first item
  logic [ITEMS-1:0] leader;
  logic [ITEMS-1:0] act_close;
  logic [ITEMS-1:0] act_write;
  logic [ITEMS-1:0] item_closes;

  always_comb begin
    for (int j = 0; j < ITEMS; j++) begin
      logic region_orphans;
      logic region_alive;
      leader[j] = item_valid[j];
      for (int k = 0; k < j; k++) begin
        if (reach[j][k]) begin
          leader[j] = 1'b0;
        end
      end
      region_orphans = 1'b0;
      region_alive = 1'b0;
      for (int k = 0; k < ITEMS; k++) begin
        if (reach[j][k]) begin
          region_orphans = region_orphans || orphan[k];
          region_alive = region_alive || keeps[k];
        end
      end
      act_close[j] = leader[j] && region_orphans && !region_alive;
      act_write[j] = leader[j] && !act_close[j];
    end
    for (int k = 0; k < ITEMS; k++) begin
      item_closes[k] = 1'b0;
      for (int j = 0; j < ITEMS; j++) begin
        item_closes[k] = item_closes[k] || (reach[k][j] && act_close[j]);
      end
    end
  end

  // Table writes go through one port per deposit and one per region that
  // merged without a deposit. A deposit's port writes its region's sum, or
  // the run's own pixels into the entry that a new region takes. A region
  // that neither merged nor took a deposit keeps its entry as it is.
  logic [ITEMS-1:0] deposit_region [DEPOSITS];
  logic [ITEMS-1:0] merge_only;
  logic [PORTS-1:0] port_write;
  logic [INDEX_BITS-1:0] port_index [PORTS];
  bundle_t [PORTS-1:0] port_data;
  logic merge_short;

  always_comb begin
    int rank;
    for (int d = 0; d < DEPOSITS; d++) begin
      for (int j = 0; j < ITEMS; j++) begin
        deposit_region[d][j] = (reach[j] & deposit_block[d]) != '0;
      end
    end
    for (int j = 0; j < ITEMS; j++) begin
      logic has_deposit;
      has_deposit = 1'b0;
      for (int d = 0; d < DEPOSITS; d++) begin
        has_deposit = has_deposit || (deposit[d] && deposit_region[d][j]);
      end
      merge_only[j] = act_write[j] && !has_deposit && (reach[j] & item_loser) != '0;
    end
    for (int d = 0; d < DEPOSITS; d++) begin
      port_write[d] = deposit[d];
      port_index[d] = deposit_index[d];
      port_data[d] = widen(r2_pixel_sums[d], r2_y);
      for (int k = ITEMS - 1; k >= 0; k--) begin
        if (deposit_block[d][k]) begin
          port_data[d] = region_sum[k];
        end
      end
    end
    rank = 0;
    merge_short = 1'b0;
    for (int m = 0; m < MERGE_PORTS; m++) begin
      port_write[DEPOSITS + m] = 1'b0;
      port_index[DEPOSITS + m] = '0;
      port_data[DEPOSITS + m] = '0;
    end
    for (int j = 0; j < ITEMS; j++) begin
      for (int m = 0; m < MERGE_PORTS; m++) begin
        if (merge_only[j] && rank == m) begin
          port_write[DEPOSITS + m] = 1'b1;
          port_index[DEPOSITS + m] = item_min_index[j];
          port_data[DEPOSITS + m] = region_sum[j];
        end
      end
      merge_short = merge_short || (merge_only[j] && rank >= MERGE_PORTS);
      rank = rank + int'(merge_only[j]);
    end
  end

  // A group has at most ITEMS / 2 regions that merge without a deposit
  always_ff @(posedge clk) begin
    if (l_take) begin
      assert (!merge_short);
    end
  end

  // Entries freed by merges and closes, and taken by new regions
  logic [ENTRIES-1:0] entry_free;
  logic [ENTRIES-1:0] entry_taken;

  always_comb begin
    entry_free = '0;
    for (int k = 0; k < ITEMS; k++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (item_valid[k] && (item_closes[k] || item_root[8 * k +: 8] != item_min[8 * k +: 8])
            && int'(item_index[k]) == e) begin
          entry_free[e] = 1'b1;
        end
      end
    end
    entry_taken = '0;
    for (int d = 0; d < DEPOSITS; d++) begin
      entry_taken = entry_taken | take_hot[d];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else if (l_take) begin
      entry_valid <= (entry_valid & ~entry_free) | entry_taken;
    end
  end

  // Root and top row are written only when the entry is taken. The rest of
  // the bundle is written a cycle later from the port registers, so that
  // the table's write decode is not in the third stage's cycle, and stage
  // two takes a pending write's data in place of the table's word.
  logic [PORTS-1:0] pending_write;
  logic [INDEX_BITS-1:0] pending_index [PORTS];
  bundle_t [PORTS-1:0] pending_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_write <= '0;
    end else begin
      pending_write <= l_take ? port_write : '0;
    end
  end

  always_ff @(posedge clk) begin
    for (int w = 0; w < PORTS; w++) begin
      if (l_take && port_write[w]) begin
        pending_index[w] <= port_index[w];
        pending_data[w].area <= port_data[w].area;
        pending_data[w].x_min <= port_data[w].x_min;
        pending_data[w].x_max <= port_data[w].x_max;
        pending_data[w].pit <= port_data[w].pit;
        pending_data[w].bump <= port_data[w].bump;
        pending_data[w].strong_flag <= port_data[w].strong_flag;
        pending_data[w].peak <= port_data[w].peak;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (l_take) begin
        for (int d = 0; d < DEPOSITS; d++) begin
          if (take_hot[d][e]) begin
            entry_root[e] <= deposit_root[d];
            entry_bundle[e].y_min <= r2_y;
          end
        end
      end
      for (int w = 0; w < PORTS; w++) begin
        if (pending_write[w] && int'(pending_index[w]) == e) begin
          entry_bundle[e].area <= pending_data[w].area;
          entry_bundle[e].x_min <= pending_data[w].x_min;
          entry_bundle[e].x_max <= pending_data[w].x_max;
          entry_bundle[e].pit <= pending_data[w].pit;
          entry_bundle[e].bump <= pending_data[w].bump;
          entry_bundle[e].strong_flag <= pending_data[w].strong_flag;
          entry_bundle[e].peak <= pending_data[w].peak;
        end
      end
    end
  end

  // ---------------------------------------------------------------------
  // Stage three control
  logic os_clear;

  assign l_take = r2_valid && eq_room && os_clear;

  // At a row's first group the straddling slot may be the one that the third
  // stage writes in this cycle. Stage two then takes the index and root that
  // are written there.
  logic straddle_hazard;
  logic [$clog2(P+1)-1:0] hazard_pair;
  logic [INDEX_BITS-1:0] straddle_index;
  logic [7:0] straddle_root;

  always_comb begin
    straddle_hazard = r1_valid && r1_straddles && l_take && (group_slots & r1_straddle_hot) != '0;
    hazard_pair = '0;
    for (int p = 0; p < P; p++) begin
      if (int'(r1_straddle_slot) % P == p) begin
        hazard_pair = $clog2(P+1)'(p);
      end
    end
    straddle_index = deposit_index[hazard_pair];
    straddle_root = deposit_root[hazard_pair];
  end

  // Item indexes and roots for stage two, with the renames of this cycle,
  // and the carry's root as the third stage writes it when it moves on
  logic [INDEX_BITS-1:0] next_index [P];
  logic [7:0] next_root [ITEMS];
  logic [ITEMS-1:0] root_equal [ITEMS];
  logic [ITEMS-1:0] root_below [ITEMS];

  always_comb begin
    for (int k = 0; k < P; k++) begin
      if (r1_item_straddle[k] && straddle_hazard) begin
        next_index[k] = straddle_index;
        next_root[k] = straddle_root;
      end else begin
        next_index[k] = renamed(item_index_read[k], rename_active, item_index, item_min_index);
        next_root[k] = entry_root[next_index[k]];
      end
    end
    next_root[P] = l_take ? winner[8 * (N - 1) +: 8] : carry_root;
    for (int j = 0; j < ITEMS; j++) begin
      for (int k = 0; k < ITEMS; k++) begin
        root_equal[j][k] = next_root[j] == next_root[k];
        root_below[j][k] = next_root[j] < next_root[k];
      end
    end
  end

  // Item bundles for stage two. An entry of an item that the third stage
  // takes in this cycle is read as the new sum of that item's region,
  // whether the entry is the one written or one that the region frees. A
  // region that closes has no slot outside its group, so stage two never
  // reads its entry.
  bundle_t [P-1:0] next_bundle;

  always_comb begin
    for (int k = 0; k < P; k++) begin
      logic [ITEMS-1:0] same_entry;
      logic bypass;
      bundle_t fresh;
      bundle_t stored;
      for (int m = 0; m < ITEMS; m++) begin
        same_entry[m] = item_valid[m] && item_index_read[k] == item_index[m];
      end
      bypass = 1'b0;
      fresh = '0;
      for (int m = 0; m < ITEMS; m++) begin
        if (l_take && same_entry[m] && !bypass) begin
          bypass = 1'b1;
          fresh = region_sum[m];
        end
      end
      stored = entry_bundle[item_index_read[k]];
      for (int w = 0; w < PORTS; w++) begin
        if (pending_write[w] && pending_index[w] == item_index_read[k]) begin
          stored.area = pending_data[w].area;
          stored.x_min = pending_data[w].x_min;
          stored.x_max = pending_data[w].x_max;
          stored.pit = pending_data[w].pit;
          stored.bump = pending_data[w].bump;
          stored.strong_flag = pending_data[w].strong_flag;
          stored.peak = pending_data[w].peak;
        end
      end
      if (r1_item_straddle[k] && straddle_hazard) begin
        next_bundle[k] = port_data[hazard_pair];
      end else if (bypass) begin
        next_bundle[k] = fresh;
      end else begin
        next_bundle[k] = stored;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (r2_load) begin
      for (int k = 0; k < P; k++) begin
        r2_item_root[8 * k +: 8] <= next_root[k];
        r2_item_index[k] <= next_index[k];
        r2_item_bundle[k] <= next_bundle[k];
      end
      r2_same_block <= same_block;
      r2_column_block <= column_block;
      r2_pair_block <= pair_block;
      r2_goes_on <= goes_on;
      r2_root_equal <= root_equal;
      r2_root_below <= root_below;
    end
  end

  // Carry
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carry_open <= 1'b0;
      carry_current <= 1'b0;
      carry_index <= '0;
      carry_root <= '0;
      carry_bundle <= BUNDLE_EMPTY;
    end else if (l_take) begin
      carry_open <= r2_linked[N-1];
      carry_current <= r2_linked[N-1] && block_current[N-1];
      carry_index <= column_has_item[N-1] ? column_item_index[N-1] : take_index[P];
      carry_root <= winner[8 * (N - 1) +: 8];
      carry_bundle <= widen(r2_pixel_sums[P], r2_y);
      for (int k = ITEMS - 1; k >= 0; k--) begin
        if (item_valid[k] && r2_column_block[N-1][k]) begin
          carry_bundle <= region_sum[k];
        end
      end
    end
  end

  // ---------------------------------------------------------------------
  // Line writes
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
          slot_valid[s] <= deposit[s % P];
        end else if (straddle_consumed[s]) begin
          slot_valid[s] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (l_take && group_slots[s] && deposit[s % P]) begin
        slot_index[s] <= deposit_index[s % P];
      end else if (l_take) begin
        slot_index[s] <= renamed(slot_index[s], rename_active, item_index, item_min_index);
      end
    end
  end

  // ---------------------------------------------------------------------
  // Close stage: the regions that close in the last group, which leave for
  // RS one a cycle
  logic os_fresh;
  logic [ITEMS-1:0] os_close;
  logic [ITEMS*8-1:0] os_root;
  bundle_t [ITEMS-1:0] os_sum;
  logic [5:0] os_y;
  logic [ITEMS-1:0] close_pick;

  always_comb begin
    logic found;
    found = 1'b0;
    for (int j = 0; j < ITEMS; j++) begin
      close_pick[j] = !found && os_close[j];
      found = found || os_close[j];
    end
  end

  assign os_clear = (os_close & ~close_pick) == '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      os_fresh <= 1'b0;
      os_close <= '0;
    end else if (l_take) begin
      os_fresh <= 1'b1;
      os_close <= act_close;
    end else begin
      os_fresh <= 1'b0;
      os_close <= os_close & ~close_pick;
    end
  end

  always_ff @(posedge clk) begin
    if (l_take) begin
      for (int j = 0; j < ITEMS; j++) begin
        if (act_close[j]) begin
          os_sum[j] <= region_sum[j];
        end
      end
      os_root <= item_min;
      os_y <= close_y;
    end
  end

  // ---------------------------------------------------------------------
  // Memory writes, registered: one RS record and up to P EQ entries a cycle
  logic rs_next;
  logic [7:0] rs_next_root;
  bundle_t rs_next_bundle;

  always_comb begin
    rs_next = 1'b0;
    rs_next_root = '0;
    rs_next_bundle = BUNDLE_EMPTY;
    for (int j = 0; j < ITEMS; j++) begin
      if (close_pick[j]) begin
        rs_next = 1'b1;
        rs_next_root = os_root[8 * j +: 8];
        rs_next_bundle = os_sum[j];
      end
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
      rs_write_bundle <= rs_next_bundle;
      rs_write_y_max <= os_y;
    end
  end

  // ---------------------------------------------------------------------
  // Done once the blank row has left and nothing is pending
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

  assign done = blank_finished && !os_fresh && os_close == '0 && !rs_write && eq_flag == '0;

endmodule

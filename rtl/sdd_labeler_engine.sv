// Labeler region engine. It follows the runs of labeled pixels from row to row
// and keeps one entry per run of the previous row in a line of 32 column-pair
// slots: the root label of the run's region and the statistics bundle collected
// for that run. Each group walks the blocks of overlapping runs in three stages
// (pixel scan, entry read and scan, then carry, roots and writes). Merges go to
// the EQ queue and closing regions to RS, one a cycle. The bundle of a run that
// ends while its region lives on goes to an arm table entry of that region, and
// the table pays it into the region's next run end, so arm ends never stall.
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

  // Upper run that starts in each group and leaves it to the right, and the
  // slot of its end. It is found from the new mask as the mask is written, so
  // that stage one and the add checks of the third stage read it from flops.
  logic [GROUPS-1:0] straddle_out;
  logic [SLOT_BITS-1:0] straddle_end [GROUPS];
  logic [63:0] upper_next;
  logic [GROUPS-1:0] straddle_out_next;
  logic [SLOT_BITS-1:0] straddle_end_next [GROUPS];

  always_comb begin
    logic [65:0] padded;
    upper_next = row_mask;
    upper_next[N * (GROUPS - 1) +: N] = e_current;
    padded = {1'b0, upper_next, 1'b0};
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
      straddle_out_next[g] = padded[N * g + N] && padded[N * g + N + 1]
        && !(padded[N * g] && &upper_next[N * g +: N]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      straddle_out <= '0;
      for (int g = 0; g < GROUPS; g++) begin
        straddle_end[g] <= SLOT_BITS'(31);
      end
    end else if (e_move && e_group == LAST_GROUP) begin
      straddle_out <= straddle_out_next;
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
  bundle_t random_bundle;
  logic [SLOT_BITS-1:0] r1_straddle_slot;
  logic r1_straddles;

  always_comb begin
    r1_straddle_slot = '0;
    r1_straddles = 1'b0;
    for (int k = 0; k < P; k++) begin
      if (r1_item_straddle[k]) begin
        r1_straddle_slot = r1_item_slot[SLOT_BITS * k +: SLOT_BITS];
        r1_straddles = 1'b1;
      end
    end
  end

  assign random_bundle = slot_bundle[r1_straddle_slot];

  // The group's own slots come through one mux per pair position
  bundle_t [P-1:0] group_bundle;
  logic [P*8-1:0] group_root;

  always_comb begin
    for (int p = 0; p < P; p++) begin
      group_bundle[p] = slot_bundle[P * int'(r1_group) + p];
      group_root[8 * p +: 8] = slot_root[P * int'(r1_group) + p];
    end
  end

  // At a row's first group the straddling entry may be the one that the third
  // stage writes in this cycle. The item then takes the root written there and
  // an empty bundle, and the written bundle goes to the arm table instead.
  logic straddle_hazard;
  logic [7:0] straddle_root;

  always_comb begin
    for (int k = 0; k < P; k++) begin
      logic [1:0] offset;
      offset = r1_item_offset[2 * k +: 2];
      if (r1_item_straddle[k]) begin
        upper_items[k] = straddle_hazard ? BUNDLE_EMPTY : random_bundle;
        item_root_read[8 * k +: 8] = slot_root[r1_straddle_slot];
      end else begin
        upper_items[k] = group_bundle[offset];
        item_root_read[8 * k +: 8] = group_root[8 * offset +: 8];
      end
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

  // Blocks and root order of the items, found here for the third stage:
  // which items share a block, the items in the block of each column and of
  // each run end, the items whose block goes on into the next group, and how
  // the item roots compare as the third stage will see them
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
  logic [P*8-1:0] item_root_renamed;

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
      r2_seg_start <= r1_seg_start;
      r2_blk_start <= r1_blk_start;
      r2_new <= r1_new;
      r2_labels <= r1_labels;
      r2_pixel_sums <= r1_pixel_sums;
      r2_upper_sums <= upper_sums;
      r2_upper_raw <= upper_items;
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
  logic [7:0] carry_root;
  bundle_t carry_sum;

  // Sum of the first count of up to ITEMS + 2 bundles in one step: one adder
  // for the area, and each extreme picked by comparing every pair at once, so
  // that no part waits for the sum of two others. Of equal extremes the first
  // part wins, which gives the same value.
  localparam int SET = ITEMS + 2;

  function automatic bundle_t combine_set(bundle_t [SET-1:0] parts, int count);
    bundle_t sum;
    sum = '0;
    for (int i = 0; i < count; i++) begin
      logic low_x;
      logic high_x;
      logic low_y;
      logic high_peak;
      low_x = 1'b1;
      high_x = 1'b1;
      low_y = 1'b1;
      high_peak = 1'b1;
      for (int j = 0; j < count; j++) begin
        if (j < i) begin
          low_x = low_x && parts[i].x_min < parts[j].x_min;
          high_x = high_x && parts[i].x_max > parts[j].x_max;
          low_y = low_y && parts[i].y_min < parts[j].y_min;
          high_peak = high_peak && parts[i].peak > parts[j].peak;
        end else if (j > i) begin
          low_x = low_x && parts[i].x_min <= parts[j].x_min;
          high_x = high_x && parts[i].x_max >= parts[j].x_max;
          low_y = low_y && parts[i].y_min <= parts[j].y_min;
          high_peak = high_peak && parts[i].peak >= parts[j].peak;
        end
      end
      sum.area = sum.area + parts[i].area;
      sum.x_min = sum.x_min | (low_x ? parts[i].x_min : '0);
      sum.x_max = sum.x_max | (high_x ? parts[i].x_max : '0);
      sum.y_min = sum.y_min | (low_y ? parts[i].y_min : '0);
      sum.peak = sum.peak | (high_peak ? parts[i].peak : '0);
      sum.pit = sum.pit | parts[i].pit;
      sum.bump = sum.bump | parts[i].bump;
      sum.strong_flag = sum.strong_flag | parts[i].strong_flag;
    end
    return sum;
  endfunction

  // ---------------------------------------------------------------------
  // Stage three: sums, roots and writes
  // Sums at each pair's deposit column and at the right edge, with the
  // carry in the group's first segment
  bundle_t [P:0] value;
  logic [N-1:0] first_segment;

  always_comb begin
    logic open_segment;
    bundle_t [SET-1:0] parts;
    parts = {SET{BUNDLE_EMPTY}};
    open_segment = 1'b1;
    for (int i = 0; i < N; i++) begin
      if (r2_seg_start[i] && i != 0) begin
        open_segment = 1'b0;
      end
      first_segment[i] = open_segment;
    end
    for (int k = 0; k <= P; k++) begin
      logic [$clog2(N)-1:0] column;
      column = k == P ? $clog2(N)'(N - 1) : $clog2(N)'(2 * k + int'(!r2_c_end[2 * k]));
      parts[0] = r2_pixel_sums[k];
      parts[1] = r2_upper_sums[k];
      parts[2] = first_segment[column] ? carry_sum : BUNDLE_EMPTY;
      value[k] = combine_set(parts, 3);
    end
  end

  // Items: the upper runs that start in the group, and the carry as item P
  logic [ITEMS-1:0] item_valid;
  logic [ITEMS*8-1:0] item_root;
  logic [ITEMS*3-1:0] item_column;
  logic [ITEMS-1:0] reach [ITEMS];
  logic [ITEMS*8-1:0] item_min;
  logic [ITEMS-1:0] item_repeated;
  logic [ITEMS-1:0] item_loser;

  always_comb begin
    for (int k = 0; k < P; k++) begin
      item_valid[k] = r2_item_present[k];
      item_root[8 * k +: 8] = r2_item_root[8 * k +: 8];
      item_column[3 * k +: 3] = 3'(2 * k + int'(r2_item_odd[k]));
    end
    item_valid[P] = carry_open;
    item_root[8 * P +: 8] = carry_root;
    item_column[3 * P +: 3] = '0;
  end

  // Blocks that share a root belong to one region, so items are joined by
  // block or by root and the relation is closed over paths of up to four
  always_comb begin
    logic [ITEMS-1:0] step [ITEMS];
    logic [ITEMS-1:0] twice [ITEMS];
    for (int j = 0; j < ITEMS; j++) begin
      for (int k = 0; k < ITEMS; k++) begin
        step[j][k] = item_valid[j] && item_valid[k]
          && (r2_same_block[j][k] || r2_root_equal[j][k]);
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

  // Smallest root of each item's region, from the order found in stage two.
  // Every item of the region with no other item below it holds that root.
  always_comb begin
    for (int j = 0; j < ITEMS; j++) begin
      item_min[8 * j +: 8] = item_valid[j] ? '0 : item_root[8 * j +: 8];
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
  logic [N*8-1:0] winner;
  logic [N-1:0] block_current;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      column_has_item[i] = 1'b0;
      column_item_min[8 * i +: 8] = '0;
      for (int j = ITEMS - 1; j >= 0; j--) begin
        if (item_valid[j] && r2_column_block[i][j]) begin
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

  // Item roots take the renames of the cycle in which they are read, and the
  // carry's root is the one that the third stage writes when it moves on
  logic [7:0] next_root [ITEMS];
  logic [ITEMS-1:0] root_equal [ITEMS];
  logic [ITEMS-1:0] root_below [ITEMS];

  always_comb begin
    for (int k = 0; k < P; k++) begin
      next_root[k] = r1_item_straddle[k] && straddle_hazard ? straddle_root : item_root_renamed[8 * k +: 8];
    end
    next_root[P] = l_take ? winner[8 * (N - 1) +: 8] : carry_root;
    for (int j = 0; j < ITEMS; j++) begin
      for (int k = 0; k < ITEMS; k++) begin
        root_equal[j][k] = next_root[j] == next_root[k];
        root_below[j][k] = next_root[j] < next_root[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (r2_load) begin
      for (int k = 0; k < P; k++) begin
        r2_item_root[8 * k +: 8] <= next_root[k];
      end
      r2_same_block <= same_block;
      r2_column_block <= column_block;
      r2_pair_block <= pair_block;
      r2_goes_on <= goes_on;
      r2_root_equal <= root_equal;
      r2_root_below <= root_below;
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

  // Root compares of every slot against the items, shared by the renames
  // and the checks for a region's other entries
  logic [SLOTS-1:0] slot_is_item [ITEMS];

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      for (int j = 0; j < ITEMS; j++) begin
        slot_is_item[j][s] = slot_valid[s] && slot_root[s] == item_root[8 * j +: 8];
      end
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

  logic [ITEMS-1:0] rename_active;
  assign rename_active = l_take ? item_loser : '0;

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
  logic [ITEMS-1:0] keeps;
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

  // An item keeps its region alive when its block goes on, or when an entry
  // of its root lies outside the entries read for this group
  always_comb begin
    for (int j = 0; j < ITEMS; j++) begin
      logic ends_here;
      logic held;
      ends_here = !r2_goes_on[j];
      orphan[j] = item_valid[j] && ends_here && !block_current[$clog2(N)'(item_column[3 * j +: 3])];
      held = (slot_is_item[j] & ~read_slots) != '0;
      keeps[j] = item_valid[j] && (!orphan[j] || held);
      // An orphan block holds its one upper run and nothing else
      orphan_bundle[j] = j == P ? carry_sum : r2_upper_raw[j];
    end
  end

  // ---------------------------------------------------------------------
  // Stage three control
  logic os_clear;

  assign l_take = r2_valid && eq_room && os_clear;

  always_comb begin
    straddle_hazard = r1_valid && r1_straddles && l_take && group_slots[r1_straddle_slot];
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
      carry_sum <= r2_linked[N-1] && !r2_c_end[N-1] ? value[P] : BUNDLE_EMPTY;
    end
  end

  // ---------------------------------------------------------------------
  // Arm table: a root and the bundle that the region owes, one entry a region
  logic [ARMS-1:0] arm_valid;
  logic [7:0] arm_root [ARMS];
  bundle_t arm_bundle [ARMS];

  // Table entries of the items' roots, each root counted once. A root has
  // one entry at most, so the hits stay one-hot and select without encoding.
  logic [ITEMS-1:0] matched;
  logic [ARMS-1:0] match_hot [ITEMS];

  always_comb begin
    for (int j = 0; j < ITEMS; j++) begin
      for (int e = 0; e < ARMS; e++) begin
        match_hot[j][e] = arm_valid[e] && arm_root[e] == item_root[8 * j +: 8];
      end
      matched[j] = item_valid[j] && !item_repeated[j] && match_hot[j] != '0;
    end
  end

  // Pairs that end a current run
  logic [P-1:0] pair_end;
  logic [P-1:0] pair_safe;
  logic [$clog2(P+1)-1:0] hazard_pair;

  always_comb begin
    for (int p = 0; p < P; p++) begin
      pair_end[p] = r2_c_end[2 * p] || r2_c_end[2 * p + 1];
    end
  end

  // Entries that stage two reads in the next cycle must not take an add in
  // that cycle. Those of the group in stage one's own slots never lie in the
  // third stage's group, which is one or two groups ahead of it, so only its
  // straddling entry can, and that comes from the flops beside the mask.
  logic next_straddles;
  logic [SLOT_BITS-1:0] next_straddle_slot;

  assign next_straddles = e_valid && !row_zero && straddle_out[e_group];
  assign next_straddle_slot = straddle_end[e_group];

  always_comb begin
    hazard_pair = '0;
    for (int p = 0; p < P; p++) begin
      if (int'(r1_straddle_slot) % P == p) begin
        hazard_pair = $clog2(P+1)'(p);
      end
    end
    for (int p = 0; p < P; p++) begin
      pair_safe[p] = pair_end[p] && !(next_straddles && int'(next_straddle_slot) == P * int'(r2_group) + p)
        && !(straddle_hazard && int'(hazard_pair) == p);
    end
  end

  assign straddle_root = winner[8 * (2 * int'(hazard_pair) + int'(r2_c_end[2 * int'(hazard_pair) + 1])) +: 8];

  // Regions of the group, each led by its first item
  logic [ITEMS-1:0] leader;
  logic [ITEMS-1:0] region_orphans;
  logic [ITEMS-1:0] region_alive;
  logic [ITEMS-1:0] region_owes;
  logic [ITEMS-1:0] region_owes_twice;
  logic [ARMS-1:0] region_entry [ITEMS];
  logic [ITEMS-1:0] region_settles;
  logic [$clog2(P+1)-1:0] region_pair [ITEMS];
  logic [ITEMS-1:0] region_hazard;

  always_comb begin
    for (int j = 0; j < ITEMS; j++) begin
      logic found;
      leader[j] = item_valid[j];
      for (int k = 0; k < j; k++) begin
        if (reach[j][k]) begin
          leader[j] = 1'b0;
        end
      end
      region_orphans[j] = 1'b0;
      region_alive[j] = 1'b0;
      region_owes[j] = 1'b0;
      region_owes_twice[j] = 1'b0;
      region_entry[j] = '0;
      for (int k = 0; k < ITEMS; k++) begin
        if (reach[j][k]) begin
          region_orphans[j] = region_orphans[j] || orphan[k];
          region_alive[j] = region_alive[j] || keeps[k];
          if (matched[k]) begin
            region_owes_twice[j] = region_owes_twice[j] || region_owes[j];
            if (!region_owes[j]) begin
              region_entry[j] = match_hot[k];
            end
            region_owes[j] = 1'b1;
          end
        end
      end
      // First run end of the region that may take an add next cycle
      region_settles[j] = 1'b0;
      region_pair[j] = '0;
      region_hazard[j] = 1'b0;
      found = 1'b0;
      for (int p = 0; p < P; p++) begin
        logic in_region;
        in_region = 1'b0;
        for (int k = 0; k < ITEMS; k++) begin
          if (reach[j][k] && r2_pair_block[p][k]) begin
            in_region = 1'b1;
          end
        end
        if (in_region && pair_safe[p] && !found) begin
          region_settles[j] = 1'b1;
          region_pair[j] = $clog2(P+1)'(p);
          found = 1'b1;
        end
        if (in_region && pair_end[p] && straddle_hazard && int'(hazard_pair) == p) begin
          region_hazard[j] = 1'b1;
        end
      end
    end
  end

  // What each region does with its orphans and table entries
  logic [ITEMS-1:0] act_close;
  logic [ITEMS-1:0] act_settle;
  logic [ITEMS-1:0] act_hazard;
  logic [ITEMS-1:0] act_owe;
  logic [ITEMS-1:0] act_take;
  logic [ITEMS-1:0] act_any;

  always_comb begin
    for (int j = 0; j < ITEMS; j++) begin
      act_close[j] = leader[j] && region_orphans[j] && !region_alive[j];
      act_settle[j] = leader[j] && !act_close[j] && region_settles[j] && (region_orphans[j] || region_owes[j]);
      act_hazard[j] = leader[j] && !act_close[j] && !act_settle[j] && region_hazard[j];
      act_owe[j] = leader[j] && !act_close[j] && !act_settle[j] && !act_hazard[j]
        && (region_orphans[j] || region_owes_twice[j]);
      act_take[j] = act_owe[j] && !region_owes[j];
      act_any[j] = act_close[j] || act_settle[j] || act_hazard[j] || act_owe[j];
    end
  end

  // Free entries, the first ITEMS + 1 of them found from the registers alone
  logic [ARMS-1:0] free_hot [ITEMS+1];
  logic [ITEMS:0] free_found;

  always_comb begin
    logic [ARMS-1:0] left;
    left = ~arm_valid;
    for (int n = 0; n <= ITEMS; n++) begin
      logic seen;
      seen = 1'b0;
      for (int e = 0; e < ARMS; e++) begin
        free_hot[n][e] = left[e] && !seen;
        seen = seen || left[e];
      end
      free_found[n] = seen;
      left = left & ~free_hot[n];
    end
  end

  // Entries taken in this group: one for each region that owes without an
  // entry, in item order, then one for a straddling entry. The n-th free
  // entry goes to the n-th taker, so only the count of takers is late.
  logic [ARMS-1:0] take_hot [ITEMS];
  logic [ARMS-1:0] hazard_hot;
  logic [ITEMS:0] takers_above;
  logic [7:0] taker_root [ITEMS+1];
  logic take_short;

  always_comb begin
    int rank [ITEMS+1];
    int used;
    used = 0;
    for (int j = 0; j < ITEMS; j++) begin
      rank[j] = used;
      take_hot[j] = free_hot[used];
      used = used + int'(act_take[j]);
    end
    rank[ITEMS] = used;
    hazard_hot = free_hot[used];
    used = used + int'(straddle_hazard);
    take_short = 1'b0;
    for (int n = 0; n <= ITEMS; n++) begin
      taker_root[n] = '0;
      for (int j = 0; j < ITEMS; j++) begin
        if (act_take[j] && rank[j] == n) begin
          taker_root[n] = item_min[8 * j +: 8];
        end
      end
      if (straddle_hazard && rank[ITEMS] == n) begin
        taker_root[n] = straddle_root;
      end
      takers_above[n] = used > n;
      take_short = take_short || (takers_above[n] && !free_found[n]);
    end
  end

  // The table never fills, by the bound of the labeler's section
  always_ff @(posedge clk) begin
    if (l_take) begin
      assert (!take_short);
    end
  end

  // ---------------------------------------------------------------------
  // Orphan stage: the adds of the last group, which end in the next cycle,
  // and its closes, which leave for RS one a cycle
  logic os_fresh;
  logic [ITEMS-1:0] os_close;
  logic [ITEMS-1:0] os_settle;
  logic [ITEMS-1:0] os_owe;
  logic [ITEMS-1:0] os_hazard_owe;
  logic [ITEMS-1:0] os_member [ITEMS];
  logic [$clog2(P+1)-1:0] os_pair [ITEMS];
  logic [ARMS-1:0] os_target [ITEMS];
  logic [ITEMS*8-1:0] os_root;
  bundle_t [ITEMS-1:0] os_orphans;
  bundle_t [ITEMS-1:0] os_entry;
  logic [ITEMS-1:0] os_matched;
  logic os_hazard;
  logic [ARMS-1:0] os_hazard_hot;
  logic [$clog2(P+1)-1:0] os_hazard_pair;
  logic [GROUP_BITS-1:0] os_group;
  logic [5:0] os_y;
  bundle_t [P-1:0] last_value;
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

  // Orphans of each region, summed here so that the orphan stage adds only
  // the table entries
  bundle_t [ITEMS-1:0] orphan_sum;

  always_comb begin
    for (int j = 0; j < ITEMS; j++) begin
      bundle_t [SET-1:0] parts;
      parts = {SET{BUNDLE_EMPTY}};
      for (int k = 0; k < ITEMS; k++) begin
        parts[k] = reach[j][k] && orphan[k] ? orphan_bundle[k] : BUNDLE_EMPTY;
      end
      orphan_sum[j] = combine_set(parts, ITEMS);
    end
  end

  // Sums of the regions: their orphans and the entries they owed. The adds
  // into a run end or a straddling entry sum the region's parts together
  // with the run end's value instead of adding to the region's sum.
  bundle_t [ITEMS-1:0] region_sum;
  bundle_t hazard_bundle;

  function automatic bundle_t owed_sum(bundle_t base, logic [ITEMS-1:0] select, bundle_t [ITEMS-1:0] orphans,
                                       logic [ITEMS-1:0] member [ITEMS], logic [ITEMS-1:0] owing,
                                       bundle_t [ITEMS-1:0] entries);
    bundle_t [SET-1:0] parts;
    parts = {SET{BUNDLE_EMPTY}};
    parts[0] = base;
    for (int j = 0; j < ITEMS; j++) begin
      if (select[j]) begin
        parts[1] = orphans[j];
      end
    end
    for (int k = 0; k < ITEMS; k++) begin
      logic owed;
      owed = 1'b0;
      for (int j = 0; j < ITEMS; j++) begin
        owed = owed || (select[j] && member[j][k]);
      end
      parts[k + 2] = owed && owing[k] ? entries[k] : BUNDLE_EMPTY;
    end
    return combine_set(parts, SET);
  endfunction

  always_comb begin
    for (int j = 0; j < ITEMS; j++) begin
      bundle_t [SET-1:0] parts;
      parts = {SET{BUNDLE_EMPTY}};
      parts[0] = os_orphans[j];
      for (int k = 0; k < ITEMS; k++) begin
        parts[k + 1] = os_member[j][k] && os_matched[k] ? os_entry[k] : BUNDLE_EMPTY;
      end
      region_sum[j] = combine_set(parts, ITEMS + 1);
    end
    hazard_bundle = owed_sum(last_value[os_hazard_pair], os_hazard_owe, os_orphans, os_member, os_matched, os_entry);
  end

  // Bundles of the matched entries, taken with the group. An entry that the
  // orphan stage writes in the same cycle passes its new bundle on directly.
  bundle_t [ITEMS-1:0] entry_bundle;

  always_comb begin
    for (int k = 0; k < ITEMS; k++) begin
      entry_bundle[k] = '0;
      for (int e = 0; e < ARMS; e++) begin
        entry_bundle[k] = entry_bundle[k] | (match_hot[k][e] ? arm_bundle[e] : '0);
      end
      for (int j = 0; j < ITEMS; j++) begin
        if (os_owe[j] && (os_target[j] & match_hot[k]) != '0) begin
          entry_bundle[k] = region_sum[j];
        end
      end
      if (os_hazard && (os_hazard_hot & match_hot[k]) != '0) begin
        entry_bundle[k] = hazard_bundle;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      os_fresh <= 1'b0;
      os_close <= '0;
      os_settle <= '0;
      os_owe <= '0;
      os_hazard_owe <= '0;
      os_hazard <= 1'b0;
    end else if (l_take) begin
      os_fresh <= 1'b1;
      os_close <= act_close;
      os_settle <= act_settle;
      os_owe <= act_owe;
      os_hazard_owe <= act_hazard;
      os_hazard <= straddle_hazard;
    end else begin
      os_fresh <= 1'b0;
      os_close <= os_close & ~close_pick;
      os_settle <= '0;
      os_owe <= '0;
      os_hazard_owe <= '0;
      os_hazard <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (l_take) begin
      for (int j = 0; j < ITEMS; j++) begin
        logic [ITEMS-1:0] members;
        for (int k = 0; k < ITEMS; k++) begin
          members[k] = reach[j][k];
        end
        os_member[j] <= members;
        os_pair[j] <= region_pair[j];
        os_target[j] <= region_owes[j] ? region_entry[j] : take_hot[j];
        os_orphans[j] <= orphan_sum[j];
        os_entry[j] <= matched[j] ? entry_bundle[j] : BUNDLE_EMPTY;
        os_matched[j] <= matched[j];
      end
      os_root <= item_min;
      os_hazard_hot <= hazard_hot;
      os_hazard_pair <= hazard_pair;
      os_group <= r2_group;
      os_y <= close_y;
      for (int p = 0; p < P; p++) begin
        last_value[p] <= value[p];
      end
    end
  end

  // Adds into the run ends of the last group
  logic [P-1:0] settle_write;
  bundle_t [P-1:0] settle_bundle;

  always_comb begin
    for (int p = 0; p < P; p++) begin
      logic [ITEMS-1:0] select;
      for (int j = 0; j < ITEMS; j++) begin
        select[j] = os_settle[j] && int'(os_pair[j]) == p;
      end
      settle_write[p] = select != '0;
      settle_bundle[p] = owed_sum(last_value[p], select, os_orphans, os_member, os_matched, os_entry);
    end
  end

  // Table writes: the entries' roots and validity follow each take, and
  // their bundles are written in the next cycle
  logic [ARMS-1:0] arm_free;
  logic [ARMS-1:0] arm_taken;
  logic [7:0] arm_taken_root [ARMS];

  always_comb begin
    arm_free = '0;
    for (int k = 0; k < ITEMS; k++) begin
      for (int j = 0; j < ITEMS; j++) begin
        // An owing region keeps its first entry and frees the others
        if (matched[k] && reach[j][k] && leader[j] && act_any[j]) begin
          arm_free = arm_free | (match_hot[k] & ~(act_owe[j] ? region_entry[j] : '0));
        end
      end
    end
    arm_taken = '0;
    for (int e = 0; e < ARMS; e++) begin
      arm_taken_root[e] = '0;
    end
    for (int n = 0; n <= ITEMS; n++) begin
      for (int e = 0; e < ARMS; e++) begin
        if (takers_above[n] && free_hot[n][e]) begin
          arm_taken[e] = 1'b1;
          arm_taken_root[e] = taker_root[n];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arm_valid <= '0;
    end else if (l_take) begin
      arm_valid <= (arm_valid & ~arm_free) | arm_taken;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ARMS; e++) begin
      if (l_take) begin
        arm_root[e] <= arm_taken[e] ? arm_taken_root[e] : renamed(arm_root[e], rename_active, item_root, item_min);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ARMS; e++) begin
      if (os_hazard && os_hazard_hot[e]) begin
        arm_bundle[e] <= hazard_bundle;
      end else begin
        for (int j = 0; j < ITEMS; j++) begin
          if (os_owe[j] && os_target[j][e]) begin
            arm_bundle[e] <= region_sum[j];
          end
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
          slot_valid[s] <= r2_c_end[2 * (s % P)] || r2_c_end[2 * (s % P) + 1];
        end else if (straddle_consumed[s]) begin
          slot_valid[s] <= 1'b0;
        end
      end
    end
  end

  // The adds go to the last group's slots, which the third stage never
  // writes in the same cycle
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (settle_write[s % P] && s / P == int'(os_group)) begin
        slot_bundle[s] <= settle_bundle[s % P];
      end else if (l_take && group_slots[s] && (r2_c_end[2 * (s % P)] || r2_c_end[2 * (s % P) + 1])) begin
        slot_bundle[s] <= value[s % P];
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
        rs_next_bundle = region_sum[j];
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
      rs_write_record <= make_record(rs_next_bundle, os_y);
    end
  end

  // ---------------------------------------------------------------------
  // Done once the blank row has left and nothing is owed or pending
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

  assign done = blank_finished && !os_fresh && os_close == '0 && arm_valid == '0 && !rs_write && eq_flag == '0;

endmodule

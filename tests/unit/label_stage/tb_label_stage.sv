// Unit testbench of the labeler's label stage
module tb_label_stage;

  import sdd_pkg::*;
  import sdd_labeler_pkg::*;

  localparam int MAX_TILES = 16;
  localparam int MAX_GROUPS = MAX_TILES * GROUPS * 64;
  localparam int MAX_ENTRIES = MAX_TILES * GROUPS * 65;
  localparam int MAX_BEATS = MAX_TILES * 512;
  localparam int WATCHDOG = 200000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.333 clk = !clk;

  // Cases from the runner
  logic [23:0] groups [MAX_GROUPS];
  logic [127:0] entries [MAX_ENTRIES];
  logic [63:0] beats [MAX_BEATS];
  logic [39:0] tiles [MAX_TILES];
  pair_stats_t [PAIRS-1:0] pairs [MAX_GROUPS];
  int tile_count;
  int group_total;
  int entry_total;
  int beat_total;

  // Device
  logic head_valid;
  logic head_take;
  logic [LANES-1:0] head_defect;
  pair_stats_t [PAIRS-1:0] head_pairs;
  logic [5:0] head_y;
  logic [GROUP_BITS-1:0] head_group;
  logic head_last;
  logic beat_valid;
  logic beat_ready;
  logic [63:0] beat_data;
  logic entry_valid;
  logic entry_take;
  logic [LANES-1:0] entry_current;
  logic [LANES-1:0] entry_new;
  logic [LANES*8-1:0] entry_labels;
  pair_stats_t [PAIRS-1:0] entry_pairs;
  logic entry_first_defect;
  logic [5:0] entry_y;
  logic [GROUP_BITS-1:0] entry_group;
  logic entry_blank;
  logic entry_last;
  logic [7:0] label_count;
  logic overflow;

  sdd_labeler_label u_label (
    .clk(clk),
    .rst_n(rst_n),
    .head_valid(head_valid),
    .head_take(head_take),
    .head_defect(head_defect),
    .head_pairs(head_pairs),
    .head_y(head_y),
    .head_group(head_group),
    .head_last(head_last),
    .beat_valid(beat_valid),
    .beat_ready(beat_ready),
    .beat_data(beat_data),
    .entry_valid(entry_valid),
    .entry_take(entry_take),
    .entry_current(entry_current),
    .entry_new(entry_new),
    .entry_labels(entry_labels),
    .entry_pairs(entry_pairs),
    .entry_first_defect(entry_first_defect),
    .entry_y(entry_y),
    .entry_group(entry_group),
    .entry_blank(entry_blank),
    .entry_last(entry_last),
    .label_count(label_count),
    .overflow(overflow)
  );

  // Random numbers of the testbench's own
  logic [31:0] random_state = 32'h2468_ace1;

  function automatic logic [31:0] next_random(logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // Group source
  int group_index;
  int gap_left;
  int hold_left;
  int source_tile;
  logic started;
  logic engine_ready;

  assign head_valid = started && group_index < group_total && gap_left == 0;
  assign head_defect = groups[group_index][LANES-1:0];
  assign head_y = groups[group_index][13:8];
  assign head_group = groups[group_index][16 +: GROUP_BITS];
  assign head_last = groups[group_index][20];
  assign head_pairs = pairs[group_index];

  // The engine takes an entry only while one is valid, as the region engine does
  assign entry_take = entry_valid && engine_ready;

  // Checks
  int entry_index;
  int real_index;
  int beat_index;
  int failures;
  int first_waits;
  int first_take;
  int first_tile;
  logic first_pending;
  int cycle;

  task automatic fail(string text);
    failures++;
    if (failures <= 20) begin
      $display("FAIL cycle %0d: %s", cycle, text);
    end
  endtask

  initial begin
    string path;
    int seed;
    if (!$value$plusargs("cases=%s", path)) begin
      $fatal(1, "no +cases= given");
    end
    if (!$value$plusargs("tiles=%d", tile_count) || tile_count < 1 || tile_count > MAX_TILES) begin
      $fatal(1, "no usable +tiles= given");
    end
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = random_state ^ 32'(seed);
    end
    $readmemh({path, "/groups.hex"}, groups);
    $readmemh({path, "/entries.hex"}, entries);
    $readmemh({path, "/beats.hex"}, beats);
    $readmemh({path, "/tiles.hex"}, tiles);
    group_total = tile_count * GROUPS * 64;
    entry_total = tile_count * GROUPS * 65;
    beat_total = tile_count * 512;
    for (int index = 0; index < group_total; index++) begin
      for (int k = 0; k < PAIRS; k++) begin
        random_state = next_random(random_state);
        pairs[index][k] = pair_stats_t'({random_state, next_random(random_state)});
      end
    end
    started = 1'b0;
    engine_ready = 1'b0;
    beat_ready = 1'b0;
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      group_index <= 0;
      gap_left <= 0;
      hold_left <= 0;
      source_tile <= 0;
      entry_index <= 0;
      real_index <= 0;
      beat_index <= 0;
      failures <= 0;
      first_waits <= 0;
      first_take <= 0;
      first_tile <= 0;
      first_pending <= 1'b0;
      cycle <= 0;
      started <= 1'b0;
    end else begin
      automatic int hold_next = hold_left > 0 ? hold_left - 1 : 0;
      automatic logic [31:0] draw;
      automatic int tile = source_tile;

      // Source
      if (!started) begin
        started <= 1'b1;
        gap_left <= int'(tiles[0][15:0]);
      end else if (head_valid && head_take) begin
        // The engine takes nothing for the tile's hold, so the first group
        // waits in stage one behind the blank group that fills stage two
        if (head_y == 6'd0 && head_group == '0) begin
          hold_next = int'(tiles[source_tile][23:16]);
        end
        group_index <= group_index + 1;
        if (head_last && source_tile + 1 < tile_count) begin
          tile = source_tile + 1;
          source_tile <= tile;
          gap_left <= int'(tiles[tile][15:0]);
        end
      end else if (gap_left > 0) begin
        gap_left <= gap_left - 1;
      end
      hold_left <= hold_next;

      // Back-pressure
      draw = next_random(random_state);
      random_state <= next_random(draw);
      engine_ready <= hold_next == 0 && int'(draw[15:0]) % 100 < int'(tiles[tile][31:24]);
      beat_ready <= int'(draw[31:16]) % 100 < int'(tiles[tile][39:32]);

      // Wait of each tile's first group in stage one, from the cycle after
      // its take to the cycle before its entry appears
      if (head_valid && head_take && head_y == 6'd0 && head_group == '0) begin
        first_take <= cycle;
        first_pending <= 1'b1;
      end else if (first_pending && entry_valid && entry_y == 6'd0 && entry_group == '0 && !entry_blank) begin
        $display("tile %0d: first group waited %0d cycles in stage one", first_tile, cycle - first_take - 2);
        if (first_tile > 0 && cycle - first_take - 2 > 0) begin
          first_waits <= first_waits + 1;
        end
        first_tile <= first_tile + 1;
        first_pending <= 1'b0;
      end

      // Engine entries against the model
      if (entry_valid && entry_take) begin
        if (entry_index >= entry_total) begin
          fail("entry beyond the last expected one");
        end else begin
          automatic logic [127:0] expected = entries[entry_index];
          automatic logic blank = expected[96];
          if (entry_labels !== expected[LANES*8-1:0]) begin
            fail($sformatf("entry %0d (y %0d, group %0d): labels %h, expected %h", entry_index,
                           expected[93:88], expected[84 +: GROUP_BITS], entry_labels,
                           expected[LANES*8-1:0]));
          end
          if (entry_new !== expected[64 +: LANES] || entry_current !== expected[72 +: LANES]) begin
            fail($sformatf("entry %0d: new %b current %b, expected %b %b", entry_index, entry_new,
                           entry_current, expected[64 +: LANES], expected[72 +: LANES]));
          end
          if (entry_first_defect !== expected[80] || entry_group !== expected[84 +: GROUP_BITS]
              || entry_y !== expected[93:88] || entry_blank !== blank || entry_last !== expected[97]) begin
            fail($sformatf("entry %0d: y %0d group %0d first %b blank %b last %b, expected %0d %0d %b %b %b",
                           entry_index, entry_y, entry_group, entry_first_defect, entry_blank,
                           entry_last, expected[93:88], expected[84 +: GROUP_BITS], expected[80],
                           blank, expected[97]));
          end
          if (label_count !== expected[111:104] || overflow !== expected[112]) begin
            fail($sformatf("entry %0d (y %0d, group %0d): label count %0d overflow %b, expected %0d %b",
                           entry_index, expected[93:88], expected[84 +: GROUP_BITS], label_count,
                           overflow, expected[111:104], expected[112]));
          end
          // Pair statistics reach the engine only for pairs with a labeled pixel
          for (int k = 0; k < PAIRS; k++) begin
            automatic pair_stats_t want = '0;
            if (!blank && (expected[72 + 2 * k] || expected[73 + 2 * k])) begin
              want = pairs[real_index][k];
            end
            if (entry_pairs[k] !== want) begin
              fail($sformatf("entry %0d: pair %0d statistics %h, expected %h", entry_index, k,
                             entry_pairs[k], want));
            end
          end
          if (!blank) begin
            real_index <= real_index + 1;
          end
        end
        entry_index <= entry_index + 1;
      end

      // Label beats against the model
      if (beat_valid && beat_ready) begin
        if (beat_index >= beat_total) begin
          fail("label beat beyond the last expected one");
        end else if (beat_data !== beats[beat_index]) begin
          fail($sformatf("label beat %0d (row %0d): %h, expected %h", beat_index, (beat_index % 512) / 8,
                         beat_data, beats[beat_index]));
        end
        beat_index <= beat_index + 1;
      end
    end
  end

  // End of the run
  initial begin
    wait (rst_n);
    while (cycle < WATCHDOG && !(entry_index == entry_total && beat_index == beat_total)) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);
    if (entry_index != entry_total || beat_index != beat_total) begin
      fail($sformatf("%0d of %0d entries and %0d of %0d beats after %0d cycles", entry_index,
                     entry_total, beat_index, beat_total, cycle));
    end
    if (entry_valid || beat_valid) begin
      fail("an entry or a beat is left after the last expected one");
    end
    $display("tiles after the first whose first group waited: %0d", first_waits);
    $display("tb_label_stage %0d lanes: %0d tiles, %0d failures", LANES, tile_count, failures);
    $finish;
  end

endmodule

// Unit testbench of the labeler and the output formatter
module tb_labeler;

  import sdd_pkg::*;

  localparam int GROUP_COUNT = 4096 / LANES;
  localparam int ISSUE_DELAY = 12;
  localparam int MAX_TILES = 32;
  localparam int MAX_GROUPS = MAX_TILES * GROUP_COUNT;
  localparam int MAX_BEATS = MAX_TILES * 1024;
  localparam int ENTRY_BITS = 10 + LANES * 22;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.333 clk = !clk;

  // Cases from the runner
  logic [ENTRY_BITS-1:0] groups [MAX_GROUPS];
  logic [65:0] beats [MAX_BEATS];
  logic [39:0] tiles [MAX_TILES];
  int tile_count;
  int beat_total;

  // Device
  logic class_valid;
  pixel_tag_t class_tag;
  logic [LANES*22-1:0] classes;
  logic final_ready;
  logic tile_begin;
  logic [15:0] tile_number;
  logic tile_fallback;
  logic label_valid;
  logic label_ready;
  logic [63:0] label_data;
  logic label_user;
  logic label_last;
  logic busy;
  logic [63:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tready;
  logic m_axis_tlast;
  logic m_axis_tuser;
  logic labels_done;
  logic pending;
  logic event_tile_done;
  logic event_label_overflow;
  logic event_fit_fallback;

  sdd_labeler u_labeler (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(1'b0),
    .class_valid(class_valid),
    .class_tag(class_tag),
    .classes(classes),
    .final_ready(final_ready),
    .tile_begin(tile_begin),
    .tile_number(tile_number),
    .tile_fallback(tile_fallback),
    .out_valid(label_valid),
    .out_ready(label_ready),
    .out_data(label_data),
    .out_user(label_user),
    .out_last(label_last),
    .busy(busy)
  );

  sdd_output u_output (
    .clk(clk),
    .rst_n(rst_n),
    .port_rst_n(rst_n),
    .test_enable(1'b0),
    .in_valid(label_valid),
    .in_ready(label_ready),
    .in_data(label_data),
    .in_user(label_user),
    .in_last(label_last),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .labels_done(labels_done),
    .pending(pending),
    .event_tile_done(event_tile_done),
    .event_label_overflow(event_label_overflow),
    .event_fit_fallback(event_fit_fallback)
  );

  // Random numbers of the bench's own, so every simulator sees the same run
  logic [31:0] random_state = 32'h1234_5678;

  function automatic logic [31:0] next_random(logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // Sequencer model: a read issued while final_ready is high arrives
  // ISSUE_DELAY cycles later
  int issue_tile;
  int issue_index;
  logic issuing;
  logic [ISSUE_DELAY-1:0] flight_valid;
  int flight_index [ISSUE_DELAY];
  int stall_cycles [MAX_TILES];
  int first_issue [MAX_TILES];
  int last_issue [MAX_TILES];
  int first_class [MAX_TILES];
  int last_class [MAX_TILES];
  int class_tile;
  int first_label [MAX_TILES];
  int summary_cycle [MAX_TILES];
  int cycle;

  // Output check
  int beat_index;
  int out_tile;
  int tile_beat;
  int failures;
  int labels_done_count;
  int label_beats_seen;
  logic expect_labels_done;
  logic expect_tile_done;
  logic expect_overflow;
  logic expect_fallback;
  logic trailer_open;
  int ready_mode;

  initial begin
    string path;
    if (!$value$plusargs("cases=%s", path)) begin
      $fatal(1, "no +cases= given");
    end
    $readmemh({path, "/groups.hex"}, groups);
    $readmemh({path, "/beats.hex"}, beats);
    $readmemh({path, "/tiles.hex"}, tiles);
    tile_count = 0;
    while (tile_count < MAX_TILES && tiles[tile_count][39:36] != 4'hF) begin
      tile_count++;
    end
    beat_total = 0;
    for (int t = 0; t < tile_count; t++) begin
      beat_total += int'(tiles[t][15:0]);
    end
    $display("tb_labeler %0d lanes: %0d tiles, %0d beats", LANES, tile_count, beat_total);
  end

  // Tile starts: the next tile begins a gap after the previous tile's last
  // label beat has been accepted, as the sequencer would after its fit passes
  int gap_counter;
  logic waiting_gap;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle <= 0;
      issue_tile <= 0;
      issue_index <= 0;
      issuing <= 1'b0;
      tile_begin <= 1'b0;
      flight_valid <= '0;
      gap_counter <= 20;
      waiting_gap <= 1'b1;
      random_state <= 32'h1234_5678;
    end else begin
      cycle <= cycle + 1;
      random_state <= next_random(random_state);
      tile_begin <= 1'b0;

      if (waiting_gap && issue_tile < tile_count) begin
        if (gap_counter == 0) begin
          waiting_gap <= 1'b0;
          tile_begin <= 1'b1;
          tile_number <= tiles[issue_tile][31:16];
          tile_fallback <= tiles[issue_tile][32];
          issuing <= 1'b1;
          issue_index <= 0;
          stall_cycles[issue_tile] <= 0;
          first_issue[issue_tile] <= -1;
        end else begin
          gap_counter <= gap_counter - 1;
        end
      end

      if (labels_done) begin
        gap_counter <= 200;
        waiting_gap <= 1'b1;
        issue_tile <= issue_tile + 1;
      end

      // Issue
      flight_valid <= {flight_valid[ISSUE_DELAY-2:0], 1'b0};
      for (int d = ISSUE_DELAY - 1; d > 0; d--) begin
        flight_index[d] <= flight_index[d - 1];
      end
      if (issuing && !tile_begin) begin
        if (final_ready) begin
          flight_valid[0] <= 1'b1;
          flight_index[0] <= issue_tile * GROUP_COUNT + issue_index;
          if (first_issue[issue_tile] < 0) begin
            first_issue[issue_tile] <= cycle;
          end
          last_issue[issue_tile] <= cycle;
          if (issue_index == GROUP_COUNT - 1) begin
            issuing <= 1'b0;
          end else begin
            issue_index <= issue_index + 1;
          end
        end else if (first_issue[issue_tile] >= 0) begin
          stall_cycles[issue_tile] <= stall_cycles[issue_tile] + 1;
        end
      end
    end
  end

  // Arrival
  always_comb begin
    logic [ENTRY_BITS-1:0] entry;
    entry = groups[flight_index[ISSUE_DELAY-1]];
    class_valid = flight_valid[ISSUE_DELAY-1];
    class_tag.pass = PASS_FINAL;
    class_tag.y = entry[ENTRY_BITS-1 -: 6];
    class_tag.group = entry[ENTRY_BITS-7 -: 4];
    class_tag.row_last = entry[ENTRY_BITS-7 -: 4] == 4'(GROUP_COUNT / 64 - 1);
    class_tag.pass_last = class_tag.row_last && class_tag.y == 6'd63;
    classes = entry[LANES*22-1:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      class_tile <= -1;
    end else if (class_valid) begin
      int t;
      t = flight_index[ISSUE_DELAY-1] / GROUP_COUNT;
      if (flight_index[ISSUE_DELAY-1] % GROUP_COUNT == 0) begin
        first_class[t] <= cycle;
      end
      last_class[t] <= cycle;
      class_tile <= t;
    end
  end

  // Output ready pattern per tile: 0 always, 1 random half, 2 mostly high
  always_comb begin
    ready_mode = out_tile < tile_count ? int'(tiles[out_tile][35:33]) : 0;
    case (ready_mode)
      1: m_axis_tready = random_state[3];
      2: m_axis_tready = random_state[4:2] != 3'd0;
      default: m_axis_tready = 1'b1;
    endcase
  end

  // Check every accepted beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_index <= 0;
      out_tile <= 0;
      tile_beat <= 0;
      failures <= 0;
      labels_done_count <= 0;
      expect_labels_done <= 1'b0;
      expect_tile_done <= 1'b0;
      expect_overflow <= 1'b0;
      expect_fallback <= 1'b0;
      trailer_open <= 1'b0;
    end else begin
      expect_labels_done <= 1'b0;
      expect_tile_done <= 1'b0;
      expect_overflow <= 1'b0;
      expect_fallback <= 1'b0;
      if (labels_done != expect_labels_done) begin
        $display("FAIL labels_done %0b at cycle %0d, tile %0d", labels_done, cycle, out_tile);
        failures <= failures + 1;
      end
      if (event_tile_done != expect_tile_done || event_label_overflow != expect_overflow
          || event_fit_fallback != expect_fallback) begin
        $display("FAIL events %0b%0b%0b at cycle %0d, tile %0d", event_tile_done, event_label_overflow,
          event_fit_fallback, cycle, out_tile);
        failures <= failures + 1;
      end
      if (labels_done) begin
        labels_done_count <= labels_done_count + 1;
      end

      // From the last label beat to the summary beat, the labeler's busy or
      // the output's pending must hold STATUS.BUSY
      if (trailer_open && busy !== 1'b1 && pending !== 1'b1) begin
        $display("FAIL busy and pending low with the trailer of tile %0d pending at cycle %0d", out_tile, cycle);
        failures <= failures + 1;
      end

      if (m_axis_tvalid && m_axis_tready) begin
        logic [65:0] expected;
        expected = beats[beat_index];
        if (tile_beat == 0) begin
          first_label[out_tile] <= cycle;
        end
        if ({m_axis_tlast, m_axis_tuser, m_axis_tdata} != expected) begin
          if (failures < 20) begin
            $display("FAIL tile %0d beat %0d: got %0b %0b %016h, expected %0b %0b %016h", out_tile, tile_beat,
              m_axis_tlast, m_axis_tuser, m_axis_tdata, expected[65], expected[64], expected[63:0]);
          end
          failures <= failures + 1;
        end
        if (!m_axis_tuser && tile_beat == 511) begin
          expect_labels_done <= 1'b1;
          trailer_open <= 1'b1;
        end
        beat_index <= beat_index + 1;
        tile_beat <= tile_beat + 1;
        if (m_axis_tlast) begin
          trailer_open <= 1'b0;
          expect_tile_done <= 1'b1;
          expect_overflow <= m_axis_tdata[8];
          expect_fallback <= m_axis_tdata[9];
          summary_cycle[out_tile] <= cycle;
          if (tile_beat + 1 != int'(tiles[out_tile][15:0])) begin
            $display("FAIL tile %0d ended after %0d beats, expected %0d", out_tile, tile_beat + 1, tiles[out_tile][15:0]);
            failures <= failures + 1;
          end
          out_tile <= out_tile + 1;
          tile_beat <= 0;
        end
      end
    end
  end

  // Table ports. The labeler section gives a merge port only to a region
  // that merged without a deposit, so no merge port may write an entry that
  // a deposit port writes for the same group.
  int port_failures;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_failures <= 0;
    end else if (u_labeler.u_engine.l_take) begin
      for (int m = sdd_labeler_pkg::PAIRS + 1; m < $bits(u_labeler.u_engine.port_write); m++) begin
        for (int d = 0; d <= sdd_labeler_pkg::PAIRS; d++) begin
          if (u_labeler.u_engine.port_write[m] && u_labeler.u_engine.port_write[d]
              && u_labeler.u_engine.port_index[m] == u_labeler.u_engine.port_index[d]) begin
            $display("FAIL merge port %0d and deposit port %0d both write entry %0d at cycle %0d", m, d,
              u_labeler.u_engine.port_index[m], cycle);
            port_failures <= port_failures + 1;
          end
        end
      end
    end
  end

  // Region table use per tile. A tile's entries are all taken after its
  // first group arrives and freed before the next tile's first group, so
  // they count for the tile whose group arrived last.
  int region_peak [MAX_TILES];
  int region_now;

  always_comb begin
    region_now = $countones(u_labeler.u_engine.entry_valid);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int t = 0; t < MAX_TILES; t++) begin
        region_peak[t] <= 0;
      end
    end else if (class_tile >= 0 && class_tile < MAX_TILES && region_now > region_peak[class_tile]) begin
      region_peak[class_tile] <= region_now;
    end
  end

  initial begin
    if ($bits(u_labeler.u_engine.entry_valid) != sdd_labeler_pkg::ENTRIES) begin
      $fatal(1, "entry_valid has %0d bits for %0d region table entries", $bits(u_labeler.u_engine.entry_valid),
        sdd_labeler_pkg::ENTRIES);
    end
  end

  // Run
  int end_failures;

  initial begin
    end_failures = 0;
    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    fork
      begin
        wait (out_tile == tile_count);
        repeat (10) @(posedge clk);
      end
      begin
        repeat (tile_count * 20000 + 1000) @(posedge clk);
        $display("FAIL watchdog at tile %0d beat %0d", out_tile, tile_beat);
        end_failures = end_failures + 1;
      end
    join_any
    for (int t = 0; t < out_tile; t++) begin
      $display("tile %0d: stall %0d, pass %0d cycles, label offset %0d, trailer %0d cycles, %0d beats, region peak %0d",
        t, stall_cycles[t], last_issue[t] - first_issue[t] + 1, first_label[t] - first_class[t],
        summary_cycle[t] - last_class[t], tiles[t][15:0], region_peak[t]);
    end
    if (labels_done_count != out_tile) begin
      $display("FAIL %0d labels_done pulses for %0d tiles", labels_done_count, out_tile);
      end_failures = end_failures + 1;
    end
    if (out_tile != tile_count) begin
      end_failures = end_failures + 1;
    end
    end_failures = end_failures + failures + port_failures;
    $display("tb_labeler %0d lanes: %0d tiles, %0d failures", LANES, out_tile, end_failures);
    if (end_failures != 0) begin
      $error("labeler testbench failed");
    end
    $finish;
  end

endmodule

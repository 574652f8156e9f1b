// Loader, tile store and sequencer with stand-ins for the solver, labeler and
// output: pixel data and tags, pass order, start offset, snapshot and K
module tb_tile_path;

  import sdd_pkg::*;

  localparam int P = 4096 / LANES;
  localparam int SOLVE_DELAY = 37;
  localparam int DRAIN_DELAY = 25;
  localparam int TILES = 4;
  localparam int DEFERRED_TILE = 2;
  localparam int HELD_TILE = 3;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic [63:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tready;

  logic write_valid;
  logic write_set;
  logic [9:0] write_beat;
  logic [63:0] write_data;
  logic tile_waiting;
  logic engine_free;
  logic tile_loaded;
  logic tile_set;
  logic malformed;

  logic read_valid;
  logic read_set;
  pixel_tag_t read_tag;
  logic pixel_valid;
  pixel_tag_t pixel_tag;
  logic [16*LANES-1:0] pixel_data;

  logic pass_start;
  logic [1:0] pass;
  logic solve_done = 1'b0;
  logic fallback = 1'b0;
  logic final_ready = 1'b1;
  logic tile_begin;
  logic [15:0] tile_number;
  logic tile_fallback;
  logic [15:0] snapshot_cutoff;
  logic [15:0] snapshot_depth_weak;
  logic [15:0] snapshot_depth_strong;
  logic [15:0] snapshot_height_weak;
  logic [15:0] snapshot_height_strong;
  logic [26:0] tukey_k;
  logic labels_done = 1'b0;
  logic busy;

  logic [15:0] cutoff = 16'h0100;
  logic control_reset_active = 1'b0;
  logic control_reset_before = 1'b0;
  longint control_release_cycle = -1;

  always #5 clk = ~clk;

  // The port reset follows the core reset alone, so that a last beat can
  // still meet the rising control reset and the sequencer must defer the tile
  sdd_tile_loader u_loader (
    .clk(clk),
    .rst_n(rst_n),
    .port_rst_n(rst_n),
    .test_enable(1'b0),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .accept_enable(1'b1),
    .write_valid(write_valid),
    .write_set(write_set),
    .write_beat(write_beat),
    .write_data(write_data),
    .tile_waiting(tile_waiting),
    .engine_free(engine_free),
    .tile_loaded(tile_loaded),
    .tile_set(tile_set),
    .malformed(malformed)
  );

  sdd_tile_store u_store (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(1'b0),
    .write_valid(write_valid),
    .write_set(write_set),
    .write_beat(write_beat),
    .write_data(write_data),
    .read_valid(read_valid),
    .read_set(read_set),
    .read_tag(read_tag),
    .pixel_valid(pixel_valid),
    .pixel_tag(pixel_tag),
    .pixel_data(pixel_data)
  );

  sdd_sequencer u_sequencer (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(1'b0),
    .control_reset_active(control_reset_active),
    .tukey_cutoff(cutoff),
    .depth_weak(cutoff + 16'd1),
    .depth_strong(cutoff + 16'd2),
    .height_weak(cutoff + 16'd3),
    .height_strong(cutoff + 16'd4),
    .tile_waiting(tile_waiting),
    .tile_loaded(tile_loaded),
    .tile_set(tile_set),
    .engine_free(engine_free),
    .read_valid(read_valid),
    .read_set(read_set),
    .read_tag(read_tag),
    .pass_start(pass_start),
    .pass(pass),
    .solve_done(solve_done),
    .fallback(fallback),
    .final_ready(final_ready),
    .tile_begin(tile_begin),
    .tile_number(tile_number),
    .tile_fallback(tile_fallback),
    .snapshot_cutoff(snapshot_cutoff),
    .snapshot_depth_weak(snapshot_depth_weak),
    .snapshot_depth_strong(snapshot_depth_strong),
    .snapshot_height_weak(snapshot_height_weak),
    .snapshot_height_strong(snapshot_height_strong),
    .tukey_k(tukey_k),
    .labels_done(labels_done),
    .busy(busy)
  );

  int errors = 0;
  int cycle = 0;

  function automatic logic [15:0] sample(int tile, int x, int y);
    return 16'((tile * 7919 + x * 131 + y * 977 + x * y) & 16'hFFFF);
  endfunction

  function automatic logic [26:0] expected_k(logic [15:0] c);
    if (c == 16'd0) begin
      return '0;
    end
    return 27'((64'd1 << 26) / 64'(c));
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Issue order and final_ready
  int issue_count = 0;
  int last_beat_cycle = 0;
  int tile_in_engine = -1;
  int tiles_started = 0;
  logic final_ready_before = 1'b1;
  logic [1:0] expected_pass = PASS_FIT1;

  // A tile whose last beat slipped in as the control reset rose starts one
  // cycle after the release, and any other tile two cycles after its last beat
  always @(posedge clk) begin
    final_ready_before <= final_ready;
    control_reset_before <= control_reset_active;
    if (control_reset_before && !control_reset_active) begin
      control_release_cycle <= cycle;
    end
    if (control_reset_before && engine_free) begin
      $error("engine_free high in the control reset");
      errors++;
    end
    if (s_axis_tvalid && s_axis_tready && s_axis_tlast) begin
      last_beat_cycle <= cycle;
    end
    if (read_valid) begin
      if (issue_count == 0 && expected_pass == PASS_FIT1) begin
        $display("tile %0d: first read %0d cycles after the last beat", tiles_started, cycle - last_beat_cycle);
        if (control_reset_before) begin
          $error("tile started in the control reset");
          errors++;
        end
        if (tiles_started == DEFERRED_TILE) begin
          if (cycle - control_release_cycle != 1) begin
            $error("deferred tile started %0d cycles after the release", cycle - control_release_cycle);
            errors++;
          end
        end else if (cycle - last_beat_cycle != 2) begin
          $error("T_start is %0d", cycle - last_beat_cycle);
          errors++;
        end
        tiles_started <= tiles_started + 1;
      end
      if (read_tag.pass != expected_pass || read_tag.y != 6'(issue_count / GROUPS) || read_tag.group != 4'(issue_count % GROUPS)
          || read_tag.row_last != (issue_count % GROUPS == GROUPS - 1) || read_tag.pass_last != (issue_count == P - 1)) begin
        $error("read %0d of pass %0d has tag %p", issue_count, expected_pass, read_tag);
        errors++;
      end
      if (read_tag.pass == PASS_FINAL && !final_ready_before) begin
        $error("final-pass read issued after final_ready was low");
        errors++;
      end
      if (issue_count == P - 1) begin
        issue_count <= 0;
        expected_pass <= expected_pass + 2'd1;
      end else begin
        issue_count <= issue_count + 1;
      end
    end
  end

  // Pixel data against the tile that was sent
  pixel_tag_t tag_delay [TB_READ_LATENCY];
  logic valid_delay [TB_READ_LATENCY];
  int pixel_count = 0;

  always @(posedge clk) begin
    valid_delay[0] <= read_valid;
    tag_delay[0] <= read_tag;
    for (int i = 1; i < TB_READ_LATENCY; i++) begin
      valid_delay[i] <= valid_delay[i - 1];
      tag_delay[i] <= tag_delay[i - 1];
    end
    if (pixel_valid !== valid_delay[TB_READ_LATENCY - 1] || (pixel_valid && pixel_tag !== tag_delay[TB_READ_LATENCY - 1])) begin
      $error("pixel_valid or pixel_tag not %0d cycles behind the read", TB_READ_LATENCY);
      errors++;
    end
    if (pixel_valid) begin
      pixel_count <= pixel_count + 1;
      for (int lane = 0; lane < LANES; lane++) begin
        if (pixel_data[16*lane +: 16] !== sample(tile_in_engine, LANES * pixel_tag.group + lane, pixel_tag.y)) begin
          $error("tile %0d pass %0d row %0d group %0d lane %0d: %h", tile_in_engine, pixel_tag.pass, pixel_tag.y, pixel_tag.group, lane, pixel_data[16*lane +: 16]);
          errors++;
        end
      end
    end
  end

  // Solver stand-in
  int solve_timer = 0;
  int pass_starts = 0;

  always @(negedge clk) begin
    solve_done = 1'b0;
    if (pixel_valid && pixel_tag.pass_last && pixel_tag.pass != PASS_FINAL) begin
      solve_timer = SOLVE_DELAY;
    end else if (solve_timer > 0) begin
      solve_timer--;
      if (solve_timer == 0) begin
        solve_done = 1'b1;
        fallback = tile_in_engine == 1 && pass == PASS_FIT2;
      end
    end
  end

  always @(posedge clk) begin
    if (pass_start) begin
      pass_starts <= pass_starts + 1;
      if (pass != 2'(pass_starts % 3)) begin
        $error("pass_start with pass %0d", pass);
        errors++;
      end
      if (pass == PASS_FIT1) begin
        tile_in_engine <= tile_in_engine + 1;
      end
    end
    if (pass == PASS_FIT2 && pass_start && tukey_k !== expected_k(snapshot_cutoff)) begin
      $error("K is %0d for cutoff %0d", tukey_k, snapshot_cutoff);
      errors++;
    end
  end

  // Labeler and output stand-ins
  int drain_timer = 0;
  int labels_done_count = 0;

  always @(negedge clk) begin
    labels_done = 1'b0;
    final_ready = $urandom_range(99) < 80;
    if (pixel_valid && pixel_tag.pass_last && pixel_tag.pass == PASS_FINAL) begin
      drain_timer = DRAIN_DELAY;
    end else if (drain_timer > 0) begin
      drain_timer--;
      if (drain_timer == 0) begin
        labels_done = 1'b1;
        labels_done_count++;
      end
    end
  end

  always @(posedge clk) begin
    if (tile_begin) begin
      if (tile_number != 16'(tile_in_engine) || tile_fallback != (tile_in_engine == 1)) begin
        $error("tile_begin with number %0d and fallback %0b in tile %0d", tile_number, tile_fallback, tile_in_engine);
        errors++;
      end
      if (snapshot_cutoff + 16'd4 != snapshot_height_strong || snapshot_depth_weak != snapshot_cutoff + 16'd1) begin
        $error("snapshot not taken at one time");
        errors++;
      end
    end
    if (s_axis_tvalid && s_axis_tready && s_axis_tlast && busy) begin
      $error("last beat accepted while the engine is busy");
      errors++;
    end
  end

  // Stream source, back to back
  logic transfer_seen = 1'b0;

  always @(posedge clk) begin
    transfer_seen <= s_axis_tvalid && s_axis_tready;
  end

  task automatic send_tile(int tile);
    for (int beat = 0; beat < 1024; beat++) begin
      for (int i = 0; i < 4; i++) begin
        s_axis_tdata[16*i +: 16] = sample(tile, 4 * (beat % 16) + i, beat / 16);
      end
      s_axis_tlast = beat == 1023;
      s_axis_tvalid = 1'b1;
      do begin
        @(negedge clk);
      end while (!transfer_seen);
    end
    s_axis_tvalid = 1'b0;
  endtask

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    for (int tile = 0; tile < TILES; tile++) begin
      fork
        send_tile(tile);
        // Control reset rising in the cycle in which the last beat is taken
        if (tile == DEFERRED_TILE) begin
          @(negedge clk iff (tile_waiting && s_axis_tready));
          control_reset_active = 1'b1;
          repeat (50) @(negedge clk);
          if (busy && u_sequencer.state != u_sequencer.STATE_PENDING) begin
            $error("deferred tile not pending");
            errors++;
          end
          control_reset_active = 1'b0;
        end
        // Control reset over the end of the previous tile, last beat held
        if (tile == HELD_TILE) begin
          wait (drain_timer == 5);
          @(negedge clk);
          control_reset_active = 1'b1;
          repeat (100) @(negedge clk);
          if (busy || !tile_waiting || s_axis_tready) begin
            $error("held tile not waiting");
            errors++;
          end
          control_reset_active = 1'b0;
        end
      join
      case (tile)
        0: cutoff = 16'd1;
        1: cutoff = 16'd0;
        2: cutoff = 16'hFFFF;
        default: cutoff = 16'd300;
      endcase
    end
    wait (labels_done_count == TILES);
    repeat (5) @(negedge clk);
    if (busy || !engine_free) begin
      $error("engine not free after the last tile");
      errors++;
    end
    if (pixel_count != 4 * P * TILES) begin
      $error("%0d pixel groups, expected %0d", pixel_count, 4 * P * TILES);
      errors++;
    end
    if (errors == 0) begin
      $display("TEST PASS tb_tile_path");
    end else begin
      $display("TEST FAIL tb_tile_path, %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $error("watchdog");
    $finish;
  end

endmodule

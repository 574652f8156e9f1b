// Loader framing: good, early, late and missing tlast, hold, pause, resets
module tb_tile_loader;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic port_rst_n = 1'b0;

  logic [63:0] s_axis_tdata;
  logic s_axis_tvalid;
  logic s_axis_tlast;
  logic s_axis_tready;
  logic accept_enable;
  logic write_valid;
  logic write_set;
  logic [9:0] write_beat;
  logic [63:0] write_data;
  logic tile_waiting;
  logic engine_free;
  logic tile_loaded;
  logic tile_set;
  logic malformed;

  sdd_tile_loader dut (
    .clk(clk),
    .rst_n(rst_n),
    .port_rst_n(port_rst_n),
    .test_enable(1'b0),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .accept_enable(accept_enable),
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

  always #5 clk = ~clk;

  int errors = 0;
  int cycle = 0;
  int loaded_count = 0;
  int malformed_count = 0;
  int last_accept_cycle = 0;
  int loaded_cycle = 0;
  int gap_percent = 0;
  logic expected_set = 1'b0;
  logic [15:0] good_tile_id = 16'd0;
  logic [63:0] buffer [2][1024];

  function automatic logic [63:0] beat_word(logic [15:0] tile, int beat);
    return {tile, 16'(beat), ~tile, 16'(beat * 7)};
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Monitor
  always @(posedge clk) begin
    if (rst_n) begin
      if (s_axis_tvalid && s_axis_tready && s_axis_tlast) begin
        last_accept_cycle <= cycle;
      end
      if (write_valid) begin
        buffer[write_set][write_beat] <= write_data;
      end
      if (malformed) begin
        malformed_count <= malformed_count + 1;
      end
      if (tile_loaded) begin
        loaded_count <= loaded_count + 1;
        loaded_cycle <= cycle;
        if (cycle != last_accept_cycle + 1) begin
          $error("tile_loaded %0d cycles after the last beat", cycle - last_accept_cycle);
          errors++;
        end
      end
    end
  end

  // Inputs change on the falling edge to keep clear of the gated clocks
  logic transfer_seen = 1'b0;

  always @(posedge clk) begin
    transfer_seen <= s_axis_tvalid && s_axis_tready;
  end

  task automatic send_beat(logic [63:0] data, logic last);
    while ($urandom_range(99) < gap_percent) begin
      @(negedge clk);
    end
    s_axis_tdata = data;
    s_axis_tlast = last;
    s_axis_tvalid = 1'b1;
    do begin
      @(negedge clk);
    end while (!transfer_seen);
    s_axis_tvalid = 1'b0;
    s_axis_tdata = 'x;
    s_axis_tlast = 1'bx;
  endtask

  // Sends beats 0..count-1 of a tile, tlast at beat last_at (-1 for none)
  task automatic send_tile(logic [15:0] tile, int count, int last_at);
    for (int beat = 0; beat < count; beat++) begin
      send_beat(beat_word(tile, beat), beat == last_at);
    end
  endtask

  task automatic check_good_tile(logic [15:0] tile, int loaded_before);
    repeat (3) @(negedge clk);
    if (loaded_count != loaded_before + 1) begin
      $error("tile %0d: %0d tile_loaded pulses", tile, loaded_count - loaded_before);
      errors++;
    end
    if (tile_set != expected_set) begin
      $error("tile %0d: loaded into set %0d", tile, tile_set);
      errors++;
    end
    for (int beat = 0; beat < 1024; beat++) begin
      if (buffer[expected_set][beat] !== beat_word(tile, beat)) begin
        $error("tile %0d beat %0d: %h in the buffer", tile, beat, buffer[expected_set][beat]);
        errors++;
        break;
      end
    end
    expected_set = ~expected_set;
  endtask

  task automatic expect_counts(string name, int loaded, int bad);
    repeat (3) @(negedge clk);
    if (loaded_count != loaded || malformed_count != bad) begin
      $error("%s: %0d loaded and %0d malformed, expected %0d and %0d", name, loaded_count, malformed_count, loaded, bad);
      errors++;
    end
  endtask

  initial begin
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    s_axis_tdata = '0;
    accept_enable = 1'b1;
    engine_free = 1'b1;
    repeat (3) @(negedge clk);
    port_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // Good tile, no gaps
    send_tile(16'd1, 1024, 1023);
    check_good_tile(16'd1, 0);
    expect_counts("good tile", 1, 0);

    // Good tile with random gaps
    gap_percent = 30;
    send_tile(16'd2, 1024, 1023);
    check_good_tile(16'd2, 1);
    gap_percent = 0;

    // Early tlast on beat 100, then a good tile in the same set
    send_tile(16'd3, 101, 100);
    expect_counts("early tlast", 2, 1);
    send_tile(16'd4, 1024, 1023);
    check_good_tile(16'd4, 2);

    // Early tlast on beat 0
    send_tile(16'd5, 1, 0);
    expect_counts("tlast on beat 0", 3, 2);

    // Missing tlast on beat 1023, discarded through the next tlast
    send_tile(16'd6, 1024, -1);
    send_tile(16'd7, 37, 36);
    expect_counts("late tlast", 3, 3);
    send_tile(16'd8, 1024, 1023);
    check_good_tile(16'd8, 3);

    // Hold at the last beat until the engine is free
    engine_free = 1'b0;
    fork
      send_tile(16'd9, 1024, 1023);
      begin
        wait (tile_waiting);
        repeat (40) @(negedge clk);
        if (loaded_count != 4 || s_axis_tready) begin
          $error("last beat taken while the engine was busy");
          errors++;
        end
        engine_free = 1'b1;
      end
    join
    check_good_tile(16'd9, 4);

    // Pause by accept_enable, nothing lost
    fork
      send_tile(16'd10, 1024, 1023);
      begin
        repeat (300) @(negedge clk);
        accept_enable = 1'b0;
        repeat (2) @(negedge clk);
        repeat (50) begin
          @(negedge clk);
          if (s_axis_tready) begin
            $error("tready high while accept_enable is low");
            errors++;
          end
        end
        accept_enable = 1'b1;
      end
    join
    check_good_tile(16'd10, 5);

    // Core reset mid-tile, its warning a cycle ahead, then the source
    // finishes that tile
    fork
      send_tile(16'd11, 1024, 1023);
      begin
        repeat (500) @(negedge clk);
        port_rst_n = 1'b0;
        #1;
        if (s_axis_tready) begin
          $error("tready high after the reset's warning");
          errors++;
        end
        @(negedge clk);
        rst_n = 1'b0;
        @(negedge clk);
        if (s_axis_tready) begin
          $error("tready high in reset");
          errors++;
        end
        repeat (2) @(negedge clk);
        port_rst_n = 1'b1;
        @(negedge clk);
        if (s_axis_tready) begin
          $error("tready high before the loader's reset is released");
          errors++;
        end
        rst_n = 1'b1;
      end
    join
    expected_set = 1'b0;
    expect_counts("reset mid-tile", 6, 4);
    send_tile(16'd12, 1024, 1023);
    check_good_tile(16'd12, 6);

    // Port reset alone mid-tile, as for a control reset, nothing lost
    fork
      send_tile(16'd13, 1024, 1023);
      begin
        repeat (300) @(negedge clk);
        port_rst_n = 1'b0;
        repeat (50) begin
          @(negedge clk);
          if (s_axis_tready) begin
            $error("tready high while port_rst_n is low");
            errors++;
          end
        end
        port_rst_n = 1'b1;
      end
    join
    check_good_tile(16'd13, 7);

    // Port reset alone from the cycle in which the last beat is offered
    fork
      send_tile(16'd14, 1024, 1023);
      begin
        @(negedge clk iff (tile_waiting && s_axis_tvalid));
        port_rst_n = 1'b0;
        repeat (10) @(negedge clk);
        if (loaded_count != 8 || s_axis_tready) begin
          $error("last beat taken while port_rst_n is low");
          errors++;
        end
        port_rst_n = 1'b1;
      end
    join
    check_good_tile(16'd14, 8);

    if (errors == 0) begin
      $display("TEST PASS tb_tile_loader");
    end else begin
      $display("TEST FAIL tb_tile_loader, %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #5ms;
    $error("watchdog");
    $finish;
  end

endmodule

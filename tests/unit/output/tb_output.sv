// Output unit behind the core reset synchronizer, from any start state
module tb_output;

  localparam int TILES = 54;
  localparam int POWER_UP = 10;
  localparam int WATCHDOG = 200000;

  logic clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic rst_n_ahead;
  logic rst_n;
  logic port_rst_n;
  logic port_warned = 1'b0;

  always #5 clk = !clk;

  logic in_valid = 1'b0;
  logic in_ready;
  logic [63:0] in_data = '0;
  logic in_user = 1'b0;
  logic in_last = 1'b0;
  logic [63:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b0;
  logic m_axis_tlast;
  logic m_axis_tuser;
  logic labels_done;
  logic pending;
  logic event_tile_done;
  logic event_label_overflow;
  logic event_fit_fallback;
  logic event_defect_found;

  sdd_reset_sync u_core_reset_sync (
    .clk(clk),
    .rst_n_in(core_rst_n),
    .test_mode(1'b0),
    .rst_n_ahead(rst_n_ahead),
    .rst_n_out(rst_n)
  );

  // Port flops cleared by the synchronizer's warning, as in the block, or
  // by the unit's reset itself, chosen afresh for every reset
  assign port_rst_n = port_warned ? rst_n_ahead : rst_n;

  sdd_output u_output (
    .clk(clk),
    .rst_n(rst_n),
    .port_rst_n(port_rst_n),
    .test_enable(1'b0),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .in_user(in_user),
    .in_last(in_last),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .labels_done(labels_done),
    .pending(pending),
    .event_tile_done(event_tile_done),
    .event_label_overflow(event_label_overflow),
`ifdef DEFECT_FOUND
    .event_defect_found(event_defect_found),
`endif
    .event_fit_fallback(event_fit_fallback)
  );

`ifndef DEFECT_FOUND
  assign event_defect_found = 1'b0;
`endif

  // Random numbers of the testbench's own, and a second sequence for the
  // port reset's source that leaves the first one as it was
  logic [31:0] random_state = 32'h1357_9bdf;
  logic [31:0] port_state = 32'h2468_ace1;

  function automatic logic [31:0] next_random(logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic int draw(int range);
    random_state = next_random(random_state);
    return int'(random_state % 32'(range));
  endfunction

  function automatic logic [63:0] random_word();
    logic [31:0] high;
    random_state = next_random(random_state);
    high = random_state;
    random_state = next_random(random_state);
    return {high, random_state};
  endfunction

  // Pulses in one vector, in the order of their names
  localparam int PULSES = 5;
  logic [PULSES-1:0] pulses;
  logic [PULSES-1:0] expected;

  assign pulses = {event_defect_found, event_fit_fallback, event_label_overflow, event_tile_done, labels_done};

  function automatic string pulse_name(int k);
    case (k)
      0: return "labels_done";
      1: return "event_tile_done";
      2: return "event_label_overflow";
      3: return "event_fit_fallback";
      default: return "event_defect_found";
    endcase
  endfunction

  // Reset seen by the unit
  // A reset that is low from the start has no falling edge, so the unit's
  // flops clear only at the first clock edge inside it and are checked from
  // the cycle after.
  logic reset_fell = 1'b0;
  logic reset_clocked = 1'b0;

  always @(negedge rst_n) begin
    reset_fell = 1'b1;
  end

  // Monitor and checks, on the values of the cycle that ends at this edge
  int cycle = 0;
  int failures = 0;
  int tiles_done = 0;
  int resets = 0;
  int pulses_seen = 0;
  int resets_with_pulse = 0;
  logic checking = 1'b0;
  logic was_in_reset = 1'b0;
  logic input_taken = 1'b0;
  logic [8:0] label_count = '0;
  logic last_label_taken = 1'b0;
  logic summary_taken = 1'b0;
  logic [9:0] summary_bits = '0;
  logic stalled = 1'b0;
  logic [65:0] stalled_beat = '0;
  logic [65:0] held [4];
  int held_count = 0;
  logic pulse_before_reset = 1'b0;

  task automatic fail(string text);
    failures++;
    if (failures <= 20) begin
      $display("FAIL cycle %0d: %s", cycle, text);
    end
  endtask

  always @(posedge clk) begin
    automatic logic [65:0] beat = {m_axis_tuser, m_axis_tlast, m_axis_tdata};
    automatic logic taken = m_axis_tvalid && m_axis_tready;

    cycle++;
    input_taken = rst_n && in_valid && in_ready;
    if (reset_fell || reset_clocked) begin
      checking = 1'b1;
    end

    if (checking && !rst_n) begin
      // Nothing leaves a unit in reset
      if (!was_in_reset) begin
        resets++;
        if (pulse_before_reset) begin
          resets_with_pulse++;
        end
      end
      for (int k = 0; k < PULSES; k++) begin
        if (pulses[k] !== 1'b0) begin
          fail($sformatf("%s is %b in reset", pulse_name(k), pulses[k]));
        end
      end
      if (m_axis_tvalid !== 1'b0) begin
        fail($sformatf("m_axis_tvalid is %b in reset", m_axis_tvalid));
      end
      if (m_axis_tlast !== 1'b0 || m_axis_tuser !== 1'b0) begin
        fail($sformatf("m_axis_tlast and m_axis_tuser are %b%b in reset", m_axis_tlast, m_axis_tuser));
      end
      if (pending !== 1'b0) begin
        fail($sformatf("pending is %b in reset", pending));
      end
      label_count = '0;
      last_label_taken = 1'b0;
      summary_taken = 1'b0;
      stalled = 1'b0;
      held_count = 0;
    end else if (checking) begin
      // Port cleared by the reset's warning, which drops the beat that it
      // held. Otherwise pending shows every beat held.
      if (!port_rst_n) begin
        if ({m_axis_tvalid, m_axis_tlast, m_axis_tuser} !== 3'b000) begin
          fail($sformatf("m_axis_tvalid, tlast and tuser are %b%b%b after the reset's warning", m_axis_tvalid,
                         m_axis_tlast, m_axis_tuser));
        end
        stalled = 1'b0;
      end else if (pending !== (held_count != 0)) begin
        fail($sformatf("pending is %b with %0d beats held", pending, held_count));
      end

      // Pulses one cycle after their beat
      expected[0] = last_label_taken;
      expected[1] = summary_taken;
      expected[2] = summary_taken && summary_bits[8];
      expected[3] = summary_taken && summary_bits[9];
`ifdef DEFECT_FOUND
      expected[4] = summary_taken && summary_bits[7:0] != 8'd0;
`else
      expected[4] = 1'b0;
`endif
      for (int k = 0; k < PULSES; k++) begin
        if (pulses[k] !== expected[k]) begin
          fail($sformatf("%s is %b, expected %b", pulse_name(k), pulses[k], expected[k]));
        end
        if (expected[k]) begin
          pulses_seen++;
        end
      end

      // Beats leave in order, unchanged, and stay while stalled
      if (stalled && (m_axis_tvalid !== 1'b1 || beat !== stalled_beat)) begin
        fail("a stalled beat changed or was withdrawn");
      end
      if (input_taken) begin
        if (held_count == 4) begin
          fail("more than four beats held");
        end else begin
          held[held_count] = {in_user, in_last, in_data};
          held_count++;
        end
      end
      if (taken) begin
        if (held_count == 0) begin
          fail("a beat left that was never taken in");
        end else begin
          if (beat !== held[0]) begin
            fail($sformatf("beat %h left, expected %h", beat, held[0]));
          end
          for (int k = 1; k < 4; k++) begin
            held[k - 1] = held[k];
          end
          held_count--;
        end
      end
      stalled = m_axis_tvalid && !m_axis_tready;
      stalled_beat = beat;

      // Beats that set a pulse in the next cycle
      last_label_taken = taken && !m_axis_tuser && label_count == 9'd511;
      summary_taken = taken && m_axis_tuser && m_axis_tlast;
      summary_bits = m_axis_tdata[9:0];
      if (taken && !m_axis_tuser) begin
        label_count = label_count + 9'd1;
      end
      if (summary_taken) begin
        tiles_done++;
      end
    end

    // A beat that the last edge before a reset takes would pulse in the
    // reset's first cycle
    pulse_before_reset = checking && taken && (m_axis_tuser ? m_axis_tlast : label_count == 9'd0);
    if (!rst_n) begin
      reset_clocked = 1'b1;
    end
    was_in_reset = checking && !rst_n;
  end

  // Source of tiles: 512 label beats, then 32 map beats, the records and the summary
  int source_tile = 0;
  int source_beat = 0;
  logic [9:0] flags = '0;

  function automatic logic [9:0] tile_flags(int tile);
    automatic int count = draw(4) == 0 ? 0 : 1 + draw(6);
    if (draw(16) == 0) begin
      count = 255;
    end
    // Every third tile carries all three flags
    if (tile % 3 == 1) begin
      return {2'b11, 8'(count == 0 ? 1 : count)};
    end
    return {1'(draw(2)), 1'(draw(2)), 8'(count)};
  endfunction

  task automatic present_beat();
    automatic int trailer_end = 512 + 32 + int'(flags[7:0]);
    in_data = random_word();
    in_user = source_beat >= 512;
    in_last = source_beat == trailer_end;
    if (in_last) begin
      in_data = {32'd0, 16'(source_tile), 6'd0, flags};
    end
  endtask

  // Reset pin and sink
  // A reset whose port flops follow the unit's reset takes the beat at the
  // port at the very edge at which that reset falls, so a pulse that it sets
  // would show in the reset's first cycle. The sink holds ready low until the
  // synchronizer's warning and then takes one beat, which the warning has
  // already withdrawn when the port flops follow it.
  int reset_left = POWER_UP;
  int source_percent = 100;
  int sink_percent = 100;

  always @(negedge clk) begin
    automatic logic label_target;
    automatic logic summary_target;

    // Source, which starts a new tile after every reset
    if (!rst_n) begin
      if (in_valid || source_beat > 0) begin
        source_tile++;
        flags = tile_flags(source_tile);
      end
      in_valid = 1'b0;
      source_beat = 0;
    end else begin
      if (input_taken) begin
        if (in_last) begin
          source_tile++;
          source_beat = 0;
          flags = tile_flags(source_tile);
          source_percent = 40 + draw(61);
        end else begin
          source_beat++;
        end
      end
      if (!in_valid || input_taken) begin
        in_valid = draw(100) < source_percent;
        present_beat();
      end
    end

    // Reset pin, aimed at the 512th label beat and at summary beats with every flag
    label_target = m_axis_tvalid && !m_axis_tuser && label_count == 9'd511 && source_tile % 3 == 2;
    summary_target = m_axis_tvalid && m_axis_tuser && m_axis_tlast && m_axis_tdata[31:16] % 3 == 1;
    if (reset_left > 0) begin
      reset_left--;
      core_rst_n = reset_left == 0;
    end else if (core_rst_n && rst_n && (label_target || summary_target || draw(4000) == 0)) begin
      core_rst_n = 1'b0;
      reset_left = 4 + draw(7);
      port_state = next_random(port_state);
      port_warned = port_state[7];
    end

    // Sink
    if (!core_rst_n || (rst_n_ahead !== rst_n)) begin
      m_axis_tready = rst_n_ahead === 1'b0 && rst_n === 1'b1;
    end else begin
      if (m_axis_tvalid && m_axis_tuser && m_axis_tlast) begin
        sink_percent = 30 + draw(71);
      end
      m_axis_tready = draw(100) < sink_percent;
    end

    if (tiles_done >= TILES) begin
      $display("tb_output: %0d tiles, %0d resets, %0d of them at a pulse-setting beat, %0d pulses, %0d failures",
               tiles_done, resets, resets_with_pulse, pulses_seen, failures);
      if (failures == 0) begin
        $display("TEST PASS tb_output");
      end else begin
        $display("TEST FAIL tb_output");
      end
      $finish;
    end
    if (cycle > WATCHDOG) begin
      $display("tb_output: watchdog after %0d cycles, %0d tiles", cycle, tiles_done);
      $display("TEST FAIL tb_output");
      $finish;
    end
  end

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = random_state ^ 32'(seed);
      port_state = port_state ^ 32'(seed);
      port_warned = seed % 2 == 0;
    end
    flags = tile_flags(0);
  end

endmodule

`timescale 1ns / 1ps

// Rubavu-SDD top-level testbench, one run per +test=NAME
module rubavu_sdd_tb;

  // Case file sizes
  localparam int INPUT_DEPTH = 32768;
  localparam int OUTPUT_DEPTH = 32768;
  localparam int TILE_DEPTH = 64;
  localparam int FIFO_DEPTH = 4096;
  localparam int SEQUENCE_DEPTH = 256;

  localparam int TILE_BEATS = 1024;
  localparam int LABEL_BEATS = 512;
  localparam int AXI_TIMEOUT = 64;
  localparam longint WATCHDOG_CYCLES = 200000;

  // Register map
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CTRL = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_EVENTS = 12'h00C;
  localparam logic [11:0] ADDRESS_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] ADDRESS_TUKEY_CUTOFF = 12'h014;
  localparam logic [11:0] ADDRESS_DEPTH_WEAK = 12'h018;
  localparam logic [11:0] ADDRESS_DEPTH_STRONG = 12'h01C;
  localparam logic [11:0] ADDRESS_HEIGHT_WEAK = 12'h020;
  localparam logic [11:0] ADDRESS_HEIGHT_STRONG = 12'h024;
  localparam logic [11:0] ADDRESS_TILES_DONE = 12'h028;
  localparam logic [11:0] ADDRESS_TILES_DROPPED = 12'h02C;
  localparam logic [11:0] ADDRESS_SOLVE_CYCLES_MAX = 12'h030;

  localparam logic [3:0] EVENT_TILE_DONE = 4'b0001;
  localparam logic [3:0] EVENT_MALFORMED = 4'b0010;
  localparam logic [3:0] EVENT_LABEL_OVERFLOW = 4'b0100;
  localparam logic [3:0] EVENT_FIT_FALLBACK = 4'b1000;

  localparam logic [31:0] STATUS_CORE_RESET = 32'h1;
  localparam logic [31:0] STATUS_BUSY = 32'h2;

  // {HEIGHT_STRONG, HEIGHT_WEAK, DEPTH_STRONG, DEPTH_WEAK, TUKEY_CUTOFF}
  localparam logic [79:0] DEFAULT_CONFIG = {16'h0100, 16'h0040, 16'h0100, 16'h0040, 16'h0100};

  // Tile kinds in the case table
  localparam int KIND_GOOD = 0;
  localparam int KIND_EARLY = 1;
  localparam int KIND_LATE = 2;

  // Output drop patterns, per tile in the run
  localparam int SINK_READY = 0;
  localparam int SINK_DROP_488 = 1;
  localparam int SINK_DROP_EACH_LAST_24 = 2;
  localparam int SINK_DROP_511 = 3;
  localparam int SINK_RANDOM = 4;
  localparam int SINK_RANDOM_LABELS = 5;
  localparam int SINK_SUMMARY_PHASE = 6;
  localparam int SINK_HOLD_128 = 7;

  typedef struct packed {
    logic [79:0] alt_settings;
    logic [15:0] alt_output_count;
    logic [31:0] alt_output_start;
    logic [79:0] settings;
    logic [15:0] output_count;
    logic [31:0] output_start;
    logic [15:0] flags;
    logic [15:0] kind;
    logic [31:0] input_count;
    logic [31:0] input_start;
  } tile_entry_t;

  typedef struct packed {
    logic [65:0] word;
    logic [15:0] order;
    logic [15:0] beat;
  } expected_beat_t;

  // Ports
  logic core_clk;
  logic core_rst_n;
  logic s_axil_aresetn;
  wire axi_clk;
  logic [63:0] s_axis_tdata;
  logic s_axis_tvalid;
  wire s_axis_tready;
  logic s_axis_tlast;
  wire [63:0] m_axis_tdata;
  wire m_axis_tvalid;
  logic m_axis_tready;
  wire m_axis_tlast;
  wire m_axis_tuser;
  logic [11:0] s_axil_awaddr;
  logic [2:0] s_axil_awprot;
  logic s_axil_awvalid;
  wire s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0] s_axil_wstrb;
  logic s_axil_wvalid;
  wire s_axil_wready;
  wire [1:0] s_axil_bresp;
  wire s_axil_bvalid;
  logic s_axil_bready;
  logic [11:0] s_axil_araddr;
  logic [2:0] s_axil_arprot;
  logic s_axil_arvalid;
  wire s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  wire s_axil_rvalid;
  logic s_axil_rready;
  wire irq;
  logic test_mode;
  logic scan_en;
  logic [15:0] scan_in;
  wire [15:0] scan_out;

  rubavu_sdd dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .s_axil_aresetn(s_axil_aresetn),
    .s_axil_aclk(axi_clk),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast(s_axis_tlast),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awprot(s_axil_awprot),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arprot(s_axil_arprot),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .irq(irq),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run state
  string test_name;
  bit trace;
  int failures;
  real period_ns;
  real half_period_ns;
  longint core_cycle;
  longint axi_cycle;
  int lanes;
  logic [31:0] random_state;

  // Case data
  logic [64:0] input_beats[INPUT_DEPTH];
  logic [65:0] output_beats[OUTPUT_DEPTH];
  logic [351:0] tile_table[TILE_DEPTH];
  int tile_count;

  // Failure report, with output mismatches limited apart so that they
  // cannot hide other failures
  int reported_failures;
  int reported_mismatches;

  task automatic fail(input string message, input bit mismatch = 1'b0);
    failures = failures + 1;
    if (mismatch ? reported_mismatches < 12 : reported_failures < 40) begin
      $display("ERROR %0.3f ns, core cycle %0d, %s: %s", $realtime, core_cycle, test_name, message);
    end
    if (mismatch) begin
      reported_mismatches = reported_mismatches + 1;
    end else begin
      reported_failures = reported_failures + 1;
    end
  endtask

  // Deterministic random numbers, the same in every simulator
  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_word() % limit);
  endfunction

  function automatic tile_entry_t tile(input int index);
    return tile_entry_t'(tile_table[index]);
  endfunction

  // Core clock
  initial begin
    core_clk = 1'b0;
    period_ns = 6.896;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
    end
    half_period_ns = period_ns / 2.0;
    forever begin
      #(half_period_ns);
      core_clk = ~core_clk;
    end
  end

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    if (core_cycle > WATCHDOG_CYCLES) begin
      fail("watchdog: the run did not finish");
      finish_run();
    end
  end

  always @(posedge axi_clk) begin
    axi_cycle <= axi_cycle + 1;
  end

  // Phase of axi_clk against core_clk
  // Sampled just after each core edge, because the divided clock rises a
  // few delta cycles after core_clk.
  logic core_edge_with_axi;
  bit axi_phase_known;

  always @(posedge core_clk) begin
    #(0.001);
    core_edge_with_axi = (axi_clk === 1'b1);
    if (core_edge_with_axi) begin
      axi_phase_known = 1'b1;
    end
  end

  // Read at a core edge, this names the phase of the following edge
  function automatic bit next_edge_with_axi();
    return core_edge_with_axi;
  endfunction

  // ---------------------------------------------------------------------
  // Reset tracking
  // ---------------------------------------------------------------------

  // A pin change acts at its domain's third edge, so the outputs after
  // edge j must be low while either of the pin samples at edges j-2 and j-3
  // is low. Histories start high, as if the pins had been released long
  // before time zero.
  logic [3:0] core_pin_history;
  logic [3:0] control_pin_history;
  bit core_judging;
  bit control_judging;
  longint control_effect_cycle;
  bit input_blocked;
  longint core_reset_count;
  longint control_reset_count;
  int axi_edges_in_reset;

  wire core_held = !core_pin_history[2] || !core_pin_history[3];
  wire core_clears = !core_pin_history[1];
  wire control_held = !control_pin_history[2] || !control_pin_history[3];

  // The control pin is followed on the core edges where axi_clk rises, so
  // that the cycle numbers match the stream monitor's. Nothing is followed
  // before axi_clk has been seen to rise, since the divider's phase is
  // arbitrary at power-on.
  always @(posedge core_clk) begin
    core_pin_history <= {core_pin_history[2:0], core_rst_n};
    if (axi_phase_known && !core_edge_with_axi) begin
      control_pin_history <= {control_pin_history[2:0], s_axil_aresetn};
      if (!control_pin_history[1] && control_pin_history[2]) begin
        control_effect_cycle = core_cycle;
        control_reset_count = control_reset_count + 1;
        input_blocked = 1'b1;
      end
    end
  end

  always @(posedge axi_clk) begin
    if (!s_axil_aresetn && !core_rst_n) begin
      axi_edges_in_reset = axi_edges_in_reset + 1;
    end
  end

  // ---------------------------------------------------------------------
  // Stream source
  // ---------------------------------------------------------------------

  int source_tile;
  int source_beat;
  int source_done_through;
  int configured_through;
  bit source_busy;
  bit source_abort;
  bit source_waiting_last;
  int source_gap_percent;
  longint source_last_release;

  // The source drives and samples on the falling edge of core_clk. Verilator
  // lets a clocked block see a task's non-blocking update made at the same
  // rising edge, so inputs driven there would be taken one edge early.
  task automatic run_source(input int first, input int last);
    tile_entry_t entry;
    logic [64:0] word;
    bit taken;
    source_busy = 1'b1;
    @(negedge core_clk);
    for (int index = first; index <= last && !source_abort; index++) begin
      entry = tile(index);
      for (int beat = 0; beat < int'(entry.input_count) && !source_abort; beat++) begin
        word = input_beats[int'(entry.input_start) + beat];

        // Gaps
        while (source_gap_percent > 0 && random_below(100) < source_gap_percent && !source_abort) begin
          s_axis_tvalid = 1'b0;
          @(negedge core_clk);
        end

        // Last beat waits for its configuration and any planned release
        if (beat == int'(entry.input_count) - 1) begin
          source_waiting_last = 1'b1;
          while ((configured_through < index || core_cycle < source_last_release) && !source_abort) begin
            s_axis_tvalid = 1'b0;
            @(negedge core_clk);
          end
          source_waiting_last = 1'b0;
        end
        if (source_abort) begin
          break;
        end

        s_axis_tvalid = 1'b1;
        s_axis_tdata = word[63:0];
        s_axis_tlast = word[64];
        source_tile = index;
        source_beat = beat;
        do begin
          taken = (s_axis_tready === 1'b1);
          @(negedge core_clk);
        end while (!taken && !source_abort);
        s_axis_tvalid = 1'b0;
      end
      if (!source_abort) begin
        source_done_through = index;
      end
    end
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    source_abort = 1'b0;
    source_busy = 1'b0;
  endtask

  task automatic stop_source();
    if (source_busy) begin
      source_abort = 1'b1;
      wait (!source_busy);
    end
    source_abort = 1'b0;
  endtask

  // ---------------------------------------------------------------------
  // Input monitor, framing, output checker and sink
  // ---------------------------------------------------------------------

  expected_beat_t expected_fifo[FIFO_DEPTH];
  int expected_head;
  int expected_tail;

  // Per tile accepted in this run, in order
  int sequence_count;
  int sequence_entry[SEQUENCE_DEPTH];
  longint sequence_accept_cycle[SEQUENCE_DEPTH];
  longint sequence_present_cycle[SEQUENCE_DEPTH];
  longint sequence_last_label_cycle[SEQUENCE_DEPTH];
  longint sequence_done_cycle[SEQUENCE_DEPTH];
  bit sequence_alternate[SEQUENCE_DEPTH];
  bit sequence_latency_valid[SEQUENCE_DEPTH];
  bit sequence_presented[SEQUENCE_DEPTH];
  bit sequence_done[SEQUENCE_DEPTH];
  bit sequence_summary_phase[SEQUENCE_DEPTH];
  int sink_pattern[SEQUENCE_DEPTH];
  int sequence_mismatches[SEQUENCE_DEPTH];

  // Framing as the interface specification states it
  int frame_beats;
  bit frame_discarding;

  // Expected counters and events since the last core reset
  int tile_number;
  int tiles_done_count;
  int dropped_count;
  logic [3:0] expected_events;
  longint accepted_beats;
  longint last_input_accept_cycle;
  longint last_summary_cycle;
  int tiles_completed;
  int output_beats_checked;
  int mismatches;

  // Control reset and tile starts
  bit alternate_live;
  longint enable_written_cycle;

  // Sink state
  bit ready_clean;
  int sink_default_percent;
  int drop_remaining;
  int drop_sequence;
  int drop_beat;
  bit sink_random_start;

  function automatic int fifo_level();
    return expected_tail - expected_head;
  endfunction

  task automatic enqueue_tile(input int index);
    tile_entry_t entry;
    int start;
    int count;
    int order;
    logic [65:0] word;
    entry = tile(index);
    order = sequence_count;
    sequence_count = sequence_count + 1;
    sequence_entry[order] = index;
    sequence_accept_cycle[order] = core_cycle;
    sequence_alternate[order] = alternate_live && (entry.alt_output_count != 0);
    sequence_presented[order] = 1'b0;
    sequence_done[order] = 1'b0;
    sequence_latency_valid[order] = 1'b0;
    start = sequence_alternate[order] ? int'(entry.alt_output_start) : int'(entry.output_start);
    count = sequence_alternate[order] ? int'(entry.alt_output_count) : int'(entry.output_count);
    if (count < LABEL_BEATS + 33) begin
      fail($sformatf("case table: tile entry %0d has %0d output beats", index, count));
    end
    for (int beat = 0; beat < count; beat++) begin
      word = output_beats[start + beat];
      if (word[65]) begin
        word[31:16] = tile_number[15:0];
      end
      expected_fifo[expected_tail % FIFO_DEPTH] = '{word: word, order: order[15:0], beat: beat[15:0]};
      expected_tail = expected_tail + 1;
    end
    tile_number = tile_number + 1;
    if (trace) begin
      $display("trace %0d: entry %0d accepted as tile %0d, %0d output beats expected", core_cycle, index, order, count);
    end
  endtask

  // Accepted input beat, with the framing rules of the interface
  task automatic input_beat(input logic last);
    tile_entry_t entry;
    if (trace && (last || frame_beats == 0 || frame_beats == TILE_BEATS - 1)) begin
      $display("trace %0d: input beat %0d of the frame, source entry %0d beat %0d, tlast %0b%s", core_cycle,
               frame_beats, source_tile, source_beat, last, frame_discarding ? ", discarding" : "");
    end
    accepted_beats = accepted_beats + 1;
    last_input_accept_cycle = core_cycle;
    if (input_blocked && core_cycle > control_effect_cycle + 4) begin
      fail($sformatf("input beat accepted %0d cycles after the control reset acted, before CTRL.ENABLE was written again",
                     core_cycle - control_effect_cycle));
    end
    if (frame_discarding) begin
      if (last) begin
        frame_discarding = 1'b0;
        frame_beats = 0;
        dropped_count = dropped_count + 1;
        expected_events = expected_events | EVENT_MALFORMED;
      end
    end else if (last) begin
      if (frame_beats == TILE_BEATS - 1) begin
        entry = tile(source_tile);
        if (int'(entry.kind) != KIND_GOOD || source_beat != int'(entry.input_count) - 1) begin
          fail($sformatf("case table: a complete tile ended on beat %0d of entry %0d", source_beat, source_tile));
        end
        if (input_blocked && core_cycle > control_effect_cycle) begin
          fail($sformatf("tile started %0d cycles after the control reset acted, before CTRL.ENABLE was written again",
                         core_cycle - control_effect_cycle));
        end
        enqueue_tile(source_tile);
      end else begin
        dropped_count = dropped_count + 1;
        expected_events = expected_events | EVENT_MALFORMED;
      end
      frame_beats = 0;
    end else if (frame_beats == TILE_BEATS - 1) begin
      frame_discarding = 1'b1;
    end else begin
      frame_beats = frame_beats + 1;
    end
  endtask

  // Accepted output beat against the head of the expected queue. A trailer
  // of the wrong length is reported once and the queue is brought back to
  // the tile boundary, so that the tiles behind it are still compared.
  bit trailer_overrun;

  task automatic output_beat();
    expected_beat_t expected;
    logic [65:0] actual;
    int order;
    string configuration;
    actual = {m_axis_tlast, m_axis_tuser, m_axis_tdata};
    if (fifo_level() == 0) begin
      fail($sformatf("unexpected output beat %017h with no tile pending", actual), 1'b1);
      mismatches = mismatches + 1;
      return;
    end
    expected = expected_fifo[expected_head % FIFO_DEPTH];
    order = int'(expected.order);
    configuration = sequence_alternate[order] ? ", second configuration" : "";
    output_beats_checked = output_beats_checked + 1;

    // Trailer longer than expected: hold the summary until tlast
    if (expected.word[65] && !actual[65]) begin
      if (!trailer_overrun) begin
        mismatches = mismatches + 1;
        sequence_mismatches[order] = sequence_mismatches[order] + 1;
        fail($sformatf("tile %0d (entry %0d%s): trailer continues past its expected length of %0d beats",
                       order, sequence_entry[order], configuration, expected.beat + 1), 1'b1);
      end
      trailer_overrun = 1'b1;
      return;
    end
    trailer_overrun = 1'b0;

    // Trailer shorter than expected: skip to the summary
    if (actual[65] && !expected.word[65]) begin
      mismatches = mismatches + 1;
      sequence_mismatches[order] = sequence_mismatches[order] + 1;
      fail($sformatf("tile %0d (entry %0d%s): tlast on output beat %0d, expected on beat %0d",
                     order, sequence_entry[order], configuration, expected.beat, summary_beat(order)), 1'b1);
      while (!expected_fifo[expected_head % FIFO_DEPTH].word[65]) begin
        expected_head = expected_head + 1;
      end
      expected = expected_fifo[expected_head % FIFO_DEPTH];
    end
    expected_head = expected_head + 1;

    if (actual !== expected.word) begin
      mismatches = mismatches + 1;
      sequence_mismatches[order] = sequence_mismatches[order] + 1;
      fail($sformatf("tile %0d (entry %0d%s) output beat %0d: expected tlast %0b tuser %0b data %016h, got tlast %0b tuser %0b data %016h",
                     order, sequence_entry[order], configuration,
                     expected.beat, expected.word[65], expected.word[64], expected.word[63:0],
                     actual[65], actual[64], actual[63:0]), 1'b1);
    end
    if (int'(expected.beat) == LABEL_BEATS - 1) begin
      sequence_last_label_cycle[order] = core_cycle;
      ready_clean = 1'b1;
    end
    if (expected.word[65]) begin
      sequence_done[order] = 1'b1;
      sequence_done_cycle[order] = core_cycle;
      sequence_summary_phase[order] = !core_edge_with_axi;
      last_summary_cycle = core_cycle;
      tiles_completed = tiles_completed + 1;
      tiles_done_count = tiles_done_count + 1;
      expected_events = expected_events | EVENT_TILE_DONE;
      if (expected.word[8]) begin
        expected_events = expected_events | EVENT_LABEL_OVERFLOW;
      end
      if (expected.word[9]) begin
        expected_events = expected_events | EVENT_FIT_FALLBACK;
      end
    end
  endtask

  // Index of a tile's summary beat in its expected output
  function automatic int summary_beat(input int order);
    for (int index = expected_head; index < expected_tail; index++) begin
      if (int'(expected_fifo[index % FIFO_DEPTH].order) == order && expected_fifo[index % FIFO_DEPTH].word[65]) begin
        return int'(expected_fifo[index % FIFO_DEPTH].beat);
      end
    end
    return -1;
  endfunction

  // Output ready for the next cycle
  function automatic logic sink_ready();
    expected_beat_t head;
    int order;
    int pattern;
    int beat;
    if (sink_random_start) begin
      return random_word() % 2 == 1;
    end
    if (drop_remaining > 0) begin
      drop_remaining = drop_remaining - 1;
      return 1'b0;
    end
    if (fifo_level() == 0) begin
      return (sink_default_percent >= 100) || (random_below(100) < sink_default_percent);
    end
    head = expected_fifo[expected_head % FIFO_DEPTH];
    order = int'(head.order);
    beat = int'(head.beat);
    pattern = sink_pattern[order];
    case (pattern)
      SINK_DROP_488, SINK_DROP_EACH_LAST_24, SINK_DROP_511, SINK_HOLD_128: begin
        if ((pattern == SINK_DROP_488 && beat == 488) || (pattern == SINK_DROP_511 && beat == 511)
            || (pattern == SINK_HOLD_128 && beat == 128)
            || (pattern == SINK_DROP_EACH_LAST_24 && beat >= LABEL_BEATS - 24 && beat < LABEL_BEATS)) begin
          if (drop_sequence != order || drop_beat != beat) begin
            drop_sequence = order;
            drop_beat = beat;
            drop_remaining = (pattern == SINK_DROP_EACH_LAST_24) ? 0 : (pattern == SINK_HOLD_128) ? 99 : 9;
            return 1'b0;
          end
        end
        return 1'b1;
      end
      SINK_RANDOM: begin
        return !sequence_presented[order] || (random_below(100) < 60);
      end
      SINK_RANDOM_LABELS: begin
        return !sequence_presented[order] || (beat >= LABEL_BEATS) || (random_below(100) < 60);
      end
      SINK_SUMMARY_PHASE: begin
        if (head.word[65]) begin
          return next_edge_with_axi() == order[0];
        end
        return 1'b1;
      end
      default: begin
        return 1'b1;
      end
    endcase
  endfunction

  task automatic clear_stream_state();
    if (trace && (fifo_level() != 0 || frame_beats != 0)) begin
      $display("trace %0d: core reset drops %0d expected beats and a frame of %0d beats", core_cycle, fifo_level(),
               frame_beats);
    end
    expected_head = expected_tail;
    frame_beats = 0;
    frame_discarding = 1'b0;
    tile_number = 0;
    tiles_done_count = 0;
    dropped_count = 0;
    expected_events = 4'b0000;
    drop_remaining = 0;
    ready_clean = 1'b1;
    trailer_overrun = 1'b0;
  endtask

  always @(posedge core_clk) begin
    if (core_held) begin
      core_judging = 1'b1;
    end

    if (core_judging) begin
      // Unknown values after reset
      if ((^{s_axis_tready, m_axis_tvalid}) === 1'bx) begin
        fail("s_axis_tready or m_axis_tvalid is unknown");
      end else if (m_axis_tvalid && (^{m_axis_tdata, m_axis_tlast, m_axis_tuser}) === 1'bx) begin
        fail("m_axis data is unknown while m_axis_tvalid is high");
      end

      // Ports refuse transfers in reset
      if (core_held && (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0)) begin
        fail($sformatf("core reset: s_axis_tready %0b and m_axis_tvalid %0b must be low", s_axis_tready, m_axis_tvalid));
      end

      // Ready history for the offset rule
      if (m_axis_tready !== 1'b1) begin
        ready_clean = 1'b0;
      end

      // First output beat of a tile
      if (fifo_level() != 0 && m_axis_tvalid === 1'b1) begin
        int order;
        order = int'(expected_fifo[expected_head % FIFO_DEPTH].order);
        if (int'(expected_fifo[expected_head % FIFO_DEPTH].beat) == 0 && !sequence_presented[order]) begin
          sequence_presented[order] = 1'b1;
          sequence_present_cycle[order] = core_cycle;
          sequence_latency_valid[order] = ready_clean;
        end
      end

      // Transfers at this edge
      if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1) begin
        input_beat(s_axis_tlast);
      end
      if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
        output_beat();
      end

      // A core reset clears everything after this edge
      if (core_clears) begin
        if (core_pin_history[2]) begin
          core_reset_count = core_reset_count + 1;
        end
        clear_stream_state();
      end
    end

    if (!sink_random_start) begin
      m_axis_tready <= sink_ready();
    end
  end

  // Output stream stability: data holds until it is taken
  // The interface specification (Resets) has m_axis_tvalid low from the
  // second core_clk edge after a core reset's assertion, the edge at which
  // core_clears is set here, so a held beat may be withdrawn from that edge.
  logic [65:0] held_output;
  bit output_pending;

  always @(posedge core_clk) begin
    if (core_judging && !core_held && !core_clears && output_pending) begin
      if (m_axis_tvalid !== 1'b1 || {m_axis_tlast, m_axis_tuser, m_axis_tdata} !== held_output) begin
        fail("m_axis_tvalid dropped or the beat changed before it was accepted");
      end
    end
    output_pending = (m_axis_tvalid === 1'b1) && (m_axis_tready !== 1'b1) && !core_clears;
    held_output = {m_axis_tlast, m_axis_tuser, m_axis_tdata};
  end

  // ---------------------------------------------------------------------
  // AXI4-Lite master on s_axil_aclk
  // ---------------------------------------------------------------------

  // The master drives and samples on the falling edge of s_axil_aclk, half a
  // cycle away from the slave's rising edge, so that it stays free of races
  // with the divided clock however many delta cycles it lags core_clk.
  int axi_bready_delay;
  int axi_rready_delay;
  int axi_responses;
  bit write_lock;
  bit read_lock;
  longint write_address_cycle;

  task automatic axi_write_raw(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                               input int address_delay, input int data_delay, output logic [1:0] response,
                               output bit timed_out);
    bit address_done;
    bit data_done;
    bit address_taken;
    bit data_taken;
    bit response_taken;
    int cycles;
    address_done = 1'b0;
    data_done = 1'b0;
    timed_out = 1'b0;
    response = 2'b11;
    cycles = 0;
    @(negedge axi_clk);
    while (write_lock) begin
      @(negedge axi_clk);
    end
    write_lock = 1'b1;
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = strobe;
    s_axil_awvalid = (address_delay == 0);
    s_axil_wvalid = (data_delay == 0);
    while (!(address_done && data_done)) begin
      address_taken = s_axil_awvalid && (s_axil_awready === 1'b1);
      data_taken = s_axil_wvalid && (s_axil_wready === 1'b1);
      @(negedge axi_clk);
      cycles = cycles + 1;
      if (address_taken) begin
        address_done = 1'b1;
        s_axil_awvalid = 1'b0;
        write_address_cycle = core_cycle;
      end
      if (data_taken) begin
        data_done = 1'b1;
        s_axil_wvalid = 1'b0;
      end
      if (!address_done && cycles >= address_delay) begin
        s_axil_awvalid = 1'b1;
      end
      if (!data_done && cycles >= data_delay) begin
        s_axil_wvalid = 1'b1;
      end
      if (cycles > AXI_TIMEOUT + address_delay + data_delay) begin
        timed_out = 1'b1;
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        write_lock = 1'b0;
        return;
      end
    end
    cycles = 0;
    s_axil_bready = (axi_bready_delay == 0);
    forever begin
      response_taken = s_axil_bready && (s_axil_bvalid === 1'b1);
      response = s_axil_bresp;
      @(negedge axi_clk);
      cycles = cycles + 1;
      if (response_taken) begin
        break;
      end
      if (cycles >= axi_bready_delay) begin
        s_axil_bready = 1'b1;
      end
      if (cycles > AXI_TIMEOUT + axi_bready_delay) begin
        timed_out = 1'b1;
        break;
      end
    end
    s_axil_bready = 1'b0;
    axi_responses = axi_responses + 1;
    write_lock = 1'b0;
  endtask

  task automatic axi_read_raw(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                              output bit timed_out);
    bit address_taken;
    bit data_taken;
    int cycles;
    timed_out = 1'b0;
    response = 2'b11;
    data = 32'hxxxxxxxx;
    cycles = 0;
    @(negedge axi_clk);
    while (read_lock) begin
      @(negedge axi_clk);
    end
    read_lock = 1'b1;
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    forever begin
      address_taken = (s_axil_arready === 1'b1);
      @(negedge axi_clk);
      cycles = cycles + 1;
      if (address_taken) begin
        break;
      end
      if (cycles > AXI_TIMEOUT) begin
        timed_out = 1'b1;
        s_axil_arvalid = 1'b0;
        read_lock = 1'b0;
        return;
      end
    end
    s_axil_arvalid = 1'b0;
    // The address is free once taken; another one here must not reach rdata
    s_axil_araddr = (address == ADDRESS_ID) ? ADDRESS_CTRL : ADDRESS_ID;
    cycles = 0;
    s_axil_rready = (axi_rready_delay == 0);
    forever begin
      data_taken = s_axil_rready && (s_axil_rvalid === 1'b1);
      data = s_axil_rdata;
      response = s_axil_rresp;
      @(negedge axi_clk);
      cycles = cycles + 1;
      if (data_taken) begin
        break;
      end
      if (cycles >= axi_rready_delay) begin
        s_axil_rready = 1'b1;
      end
      if (cycles > AXI_TIMEOUT + axi_rready_delay) begin
        timed_out = 1'b1;
        break;
      end
    end
    s_axil_rready = 1'b0;
    axi_responses = axi_responses + 1;
    read_lock = 1'b0;
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    logic [1:0] response;
    bit timed_out;
    axi_write_raw(address, data, strobe, 0, 0, response, timed_out);
    if (timed_out) begin
      fail($sformatf("write to 0x%03h got no response within %0d axi_clk cycles", address, AXI_TIMEOUT));
    end else if (response !== 2'b00) begin
      fail($sformatf("write to 0x%03h answered %02b, not OKAY", address, response));
    end
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    bit timed_out;
    axi_read_raw(address, data, response, timed_out);
    if (timed_out) begin
      fail($sformatf("read of 0x%03h got no response within %0d axi_clk cycles", address, AXI_TIMEOUT));
    end else if (response !== 2'b00) begin
      fail($sformatf("read of 0x%03h answered %02b, not OKAY", address, response));
    end else if ((^data) === 1'bx) begin
      fail($sformatf("read of 0x%03h returned unknown bits %08h", address, data));
    end
  endtask

  task automatic check_register(input logic [11:0] address, input logic [31:0] expected, input string name,
                                input logic [31:0] mask = 32'hFFFFFFFF);
    logic [31:0] data;
    axi_read(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("%s (0x%03h) reads %08h, expected %08h under mask %08h", name, address, data, expected, mask));
    end
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    axi_read(address, data);
  endtask

  // AXI4-Lite protocol and reset checks, just after the master's own updates
  bit write_response_pending;
  bit read_data_pending;
  logic [1:0] held_bresp;
  logic [33:0] held_read;

  always @(negedge axi_clk) begin
    #(0.01);
    if (control_held) begin
      control_judging = 1'b1;
    end
    if (control_judging) begin
      if ((^{s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid, irq}) === 1'bx) begin
        fail("an AXI4-Lite ready or valid output, or irq, is unknown");
      end
      if (control_held) begin
        if ({s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid} !== 5'b00000) begin
          fail($sformatf("control reset: awready %0b wready %0b arready %0b bvalid %0b rvalid %0b must be low",
                         s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid));
        end
        if (control_pin_history[3:1] == 3'b000 && irq !== 1'b0) begin
          fail("irq is high while the control reset holds IRQ_ENABLE at 0");
        end
      end else begin
        if (write_response_pending && (s_axil_bvalid !== 1'b1 || s_axil_bresp !== held_bresp)) begin
          fail("bvalid dropped or bresp changed before bready");
        end
        if (read_data_pending && (s_axil_rvalid !== 1'b1 || {s_axil_rresp, s_axil_rdata} !== held_read)) begin
          fail("rvalid dropped or the read data changed before rready");
        end
      end
    end
    write_response_pending = (s_axil_bvalid === 1'b1) && !s_axil_bready && !control_held;
    read_data_pending = (s_axil_rvalid === 1'b1) && !s_axil_rready && !control_held;
    held_bresp = s_axil_bresp;
    held_read = {s_axil_rresp, s_axil_rdata};
  end

  // ---------------------------------------------------------------------
  // Configuration and stream control
  // ---------------------------------------------------------------------

  logic [79:0] programmed_config;

  task automatic write_config(input logic [79:0] settings);
    for (int field = 0; field < 5; field++) begin
      if (settings[16*field+:16] !== programmed_config[16*field+:16]) begin
        axi_write(ADDRESS_TUKEY_CUTOFF + 12'(4 * field), {16'h0000, settings[16*field+:16]});
      end
    end
    programmed_config = settings;
  endtask

  // The block flag drops before the write is sent, since the write may land
  // and a tile start before its response returns
  task automatic set_enable(input bit enable);
    if (enable) begin
      input_blocked = 1'b0;
    end
    axi_write(ADDRESS_CTRL, {31'b0, enable});
    enable_written_cycle = core_cycle;
  endtask

  // Sends entries first to last and writes each one's configuration after the
  // previous tile has started, so a running tile always sees a later change
  int stream_generation;

  task automatic stream_tiles(input int first, input int last);
    int generation;
    stop_source();
    stream_generation = stream_generation + 1;
    generation = stream_generation;
    configured_through = first - 1;
    source_done_through = first - 1;
    // Busy before the fork, so the loop below cannot see an idle source
    // and configure the next tile while this one is still being sent
    source_busy = 1'b1;
    fork
      run_source(first, last);
    join_none
    for (int index = first; index <= last; index++) begin
      if (index > first) begin
        while (!(source_done_through >= index - 1 || !source_busy)) begin
          @(posedge core_clk);
        end
        repeat (24) @(posedge core_clk);
      end
      if (generation != stream_generation || (!source_busy && source_done_through < index - 1)) begin
        break;
      end
      write_config(tile(index).settings);
      configured_through = index;
    end
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_axi(input int cycles);
    repeat (cycles) @(negedge axi_clk);
  endtask

  // Waits until count tiles of this run have sent their summary beats
  task automatic wait_tiles(input int count, input longint limit);
    longint start;
    start = core_cycle;
    while (tiles_completed < count && core_cycle - start < limit) begin
      @(posedge core_clk);
    end
    if (tiles_completed < count) begin
      fail($sformatf("%0d of %0d tiles completed within %0d cycles", tiles_completed, count, limit));
    end
  endtask

  task automatic wait_source(input longint limit);
    longint start;
    start = core_cycle;
    while (source_busy && core_cycle - start < limit) begin
      @(posedge core_clk);
    end
    if (source_busy) begin
      fail($sformatf("the input stream stalled: %0d beats accepted", accepted_beats));
      stop_source();
    end
  endtask

  function automatic longint tile_limit();
    return 3 * longint'(16384 / (lanes > 0 ? lanes : 4) + 802);
  endfunction

  // Falling edge before a rising edge of the requested phase (1 where
  // axi_clk rises with it), so that an input changed here is first sampled
  // by that rising edge
  task automatic wait_core_phase(input bit with_axi);
    do begin
      @(negedge core_clk);
    end while ((!core_edge_with_axi) != with_axi);
  endtask

  // ---------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------

  task automatic idle_inputs();
    s_axis_tvalid = 1'b0;
    s_axis_tdata = 64'h0;
    s_axis_tlast = 1'b0;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
    s_axil_awaddr = 12'h0;
    s_axil_araddr = 12'h0;
    s_axil_wdata = 32'h0;
    s_axil_wstrb = 4'h0;
    s_axil_awprot = 3'b000;
    s_axil_arprot = 3'b000;
  endtask

  // Random inputs with both resets released, so the design's state is arbitrary
  task automatic random_inputs(input int cycles);
    sink_random_start = 1'b1;
    fork
      repeat (cycles) begin
        @(negedge core_clk);
        s_axis_tvalid = random_word() % 2 == 1;
        s_axis_tdata = {random_word(), random_word()};
        s_axis_tlast = random_word() % 2 == 1;
        scan_in = 16'(random_word());
      end
      repeat (cycles / 2) begin
        @(negedge axi_clk);
        s_axil_awvalid = random_word() % 2 == 1;
        s_axil_wvalid = random_word() % 2 == 1;
        s_axil_arvalid = random_word() % 2 == 1;
        s_axil_bready = random_word() % 2 == 1;
        s_axil_rready = random_word() % 2 == 1;
        s_axil_awaddr = 12'(random_word() % 64);
        s_axil_araddr = 12'(random_word() % 64);
        s_axil_wdata = random_word();
        s_axil_wstrb = 4'(random_word());
        s_axil_awprot = 3'(random_word());
        s_axil_arprot = 3'(random_word());
      end
    join
    @(negedge core_clk);
    scan_in = 16'h0;
    sink_random_start = 1'b0;
    @(negedge axi_clk);
    idle_inputs();
  endtask

  task automatic control_reset_done();
    programmed_config = DEFAULT_CONFIG;
    input_blocked = 1'b1;
  endtask

  // Both resets from an edge of the requested phase, for axi_cycles axi_clk periods
  task automatic pulse_both_resets(input int axi_cycles, input bit with_axi);
    wait_core_phase(with_axi);
    core_rst_n = 1'b0;
    s_axil_aresetn = 1'b0;
    repeat (2 * axi_cycles) @(negedge core_clk);
    core_rst_n = 1'b1;
    s_axil_aresetn = 1'b1;
    control_reset_done();
  endtask

  task automatic pulse_core_reset(input int cycles, input bit with_axi);
    wait_core_phase(with_axi);
    core_rst_n = 1'b0;
    repeat (cycles) @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  // Control reset driven on the falling edge of s_axil_aclk, like the master
  task automatic pulse_control_reset(input int axi_cycles);
    @(negedge axi_clk);
    s_axil_aresetn = 1'b0;
    repeat (axi_cycles) @(negedge axi_clk);
    s_axil_aresetn = 1'b1;
    control_reset_done();
  endtask

  // Power-on: both resets held for the minimum length, or random inputs first
  task automatic start_up(input bit random_start);
    idle_inputs();
    if (random_start) begin
      core_rst_n = 1'b1;
      s_axil_aresetn = 1'b1;
      random_inputs(64);
      pulse_both_resets(4, 1'b0);
    end else begin
      core_rst_n = 1'b0;
      s_axil_aresetn = 1'b0;
      repeat (8) @(negedge core_clk);
      core_rst_n = 1'b1;
      s_axil_aresetn = 1'b1;
      control_reset_done();
    end
    wait_axi(4);
    read_lanes();
  endtask

  task automatic read_lanes();
    logic [31:0] id;
    read_register(ADDRESS_ID, id);
    lanes = int'(id[7:0]);
    if (id[31:8] !== 24'h534401 || (lanes != 4 && lanes != 8)) begin
      fail($sformatf("ID reads %08h, expected 0x534401 with LANES 4 or 8", id));
      if (lanes == 0) begin
        lanes = 8;
      end
    end
  endtask

  // ---------------------------------------------------------------------
  // Checks shared by the runs
  // ---------------------------------------------------------------------

  // Counters and events once the stream is quiet
  task automatic check_quiet_state(input string where);
    logic [31:0] data;
    wait_core(16);
    if (fifo_level() != 0) begin
      fail($sformatf("%s: %0d expected output beats never arrived", where, fifo_level()));
    end
    check_register(ADDRESS_TILES_DONE, tiles_done_count, {where, ": TILES_DONE"});
    check_register(ADDRESS_TILES_DROPPED, dropped_count, {where, ": TILES_DROPPED"});
    check_register(ADDRESS_EVENTS, {28'b0, expected_events}, {where, ": EVENTS"});
    read_register(ADDRESS_STATUS, data);
    if (data[1:0] !== 2'b00) begin
      fail($sformatf("%s: STATUS reads %08h with the engine idle and the core out of reset", where, data));
    end
  endtask

  // Clears every event and records it in the expected state
  task automatic clear_events(input logic [3:0] bits);
    axi_write(ADDRESS_EVENTS, {28'b0, bits});
    expected_events = expected_events & ~bits;
  endtask

  // Every valid offset must equal the first one
  int reference_latency;

  task automatic check_latencies(input int first, input int last, input bit print_figure);
    int latency;
    reference_latency = -1;
    for (int order = first; order <= last && order < sequence_count; order++) begin
      if (!sequence_presented[order] || !sequence_latency_valid[order]) begin
        continue;
      end
      latency = int'(sequence_present_cycle[order] - sequence_accept_cycle[order]);
      if (reference_latency < 0) begin
        reference_latency = latency;
      end else if (latency != reference_latency) begin
        fail($sformatf("tile %0d: first output beat %0d cycles after its last input beat, tile %0d took %0d",
                       order, latency, first, reference_latency));
      end
    end
    if (reference_latency < 0) begin
      fail("no tile offset could be measured");
    end else if (print_figure) begin
      $display("FIGURE output_latency_cycles %0d", reference_latency);
    end
  endtask

  // Interval between the last input beats of consecutive tiles
  function automatic int tile_interval(input int order);
    return int'(sequence_accept_cycle[order + 1] - sequence_accept_cycle[order]);
  endfunction

  task automatic check_intervals(input int first, input int last, input bit print_figure,
                                 input string figure = "tile_interval_cycles");
    int interval;
    int longest;
    int limit;
    longest = 0;
    limit = 16384 / lanes + 802;
    for (int order = first; order < last && order + 1 < sequence_count; order++) begin
      interval = tile_interval(order);
      if (interval > longest) begin
        longest = interval;
      end
      if (interval > limit) begin
        fail($sformatf("tile %0d (entry %0d): interval %0d cycles exceeds the limit %0d",
                       order, sequence_entry[order], interval, limit));
      end
    end
    if (print_figure) begin
      $display("FIGURE %s %0d", figure, longest);
    end
  endtask

  task automatic print_solve_cycles();
    logic [31:0] data;
    read_register(ADDRESS_SOLVE_CYCLES_MAX, data);
    if (data == 0) begin
      fail("SOLVE_CYCLES_MAX reads 0 after completed tiles");
    end
    $display("FIGURE solve_cycles %0d", data);
  endtask

  task automatic finish_run();
    $display("%s: %0d output beats checked, %0d mismatched, %0d tiles completed, %0d input beats accepted",
             test_name, output_beats_checked, mismatches, tiles_completed, accepted_beats);
    for (int order = 0; order < sequence_count; order++) begin
      if (sequence_mismatches[order] != 0) begin
        $display("%s: tile %0d (entry %0d) has %0d mismatched output beats", test_name, order, sequence_entry[order],
                 sequence_mismatches[order]);
      end
    end
    if (failures == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("%s: %0d checks failed", test_name, failures);
      $display("BENCH FAIL");
      $error("%0d checks failed", failures);
      $finish;
    end
  endtask

  // ---------------------------------------------------------------------
  // Case files
  // ---------------------------------------------------------------------

  task automatic load_cases(input string name);
    tile_entry_t entry;
    for (int index = 0; index < INPUT_DEPTH; index++) begin
      input_beats[index] = '0;
    end
    for (int index = 0; index < OUTPUT_DEPTH; index++) begin
      output_beats[index] = '0;
    end
    for (int index = 0; index < TILE_DEPTH; index++) begin
      tile_table[index] = '0;
    end
    $readmemh({"tests/cases/", name, "/input.hex"}, input_beats);
    $readmemh({"tests/cases/", name, "/output.hex"}, output_beats);
    $readmemh({"tests/cases/", name, "/tiles.hex"}, tile_table);
    tile_count = 0;
    while (tile_count < TILE_DEPTH && tile(tile_count).input_count != 0) begin
      tile_count = tile_count + 1;
    end
    if (tile_count == 0) begin
      fail({"no tiles in tests/cases/", name, "/tiles.hex"});
      finish_run();
    end
  endtask

  // ---------------------------------------------------------------------
  // Interrupt monitor
  // ---------------------------------------------------------------------

  int irq_rises;
  logic irq_previous;

  always @(negedge axi_clk) begin
    if (control_judging && irq === 1'b1 && irq_previous !== 1'b1) begin
      irq_rises = irq_rises + 1;
    end
    irq_previous = irq;
  end

  task automatic check_irq(input logic expected, input string where);
    wait_axi(4);
    if (irq !== expected) begin
      fail($sformatf("%s: irq is %0b, expected %0b", where, irq, expected));
    end
  endtask

  // Register reset values, as the interface specification lists them
  task automatic check_reset_values(input string where, input bit counters);
    logic [31:0] data;
    read_register(ADDRESS_ID, data);
    if (data[31:8] !== 24'h534401 || data[7:0] != 8'(lanes)) begin
      fail($sformatf("%s: ID reads %08h", where, data));
    end
    check_register(ADDRESS_CTRL, 32'h0, {where, ": CTRL"});
    check_register(ADDRESS_IRQ_ENABLE, 32'h0, {where, ": IRQ_ENABLE"});
    check_register(ADDRESS_TUKEY_CUTOFF, 32'h0100, {where, ": TUKEY_CUTOFF"});
    check_register(ADDRESS_DEPTH_WEAK, 32'h0040, {where, ": DEPTH_WEAK"});
    check_register(ADDRESS_DEPTH_STRONG, 32'h0100, {where, ": DEPTH_STRONG"});
    check_register(ADDRESS_HEIGHT_WEAK, 32'h0040, {where, ": HEIGHT_WEAK"});
    check_register(ADDRESS_HEIGHT_STRONG, 32'h0100, {where, ": HEIGHT_STRONG"});
    if (counters) begin
      check_register(ADDRESS_STATUS, 32'h0, {where, ": STATUS"});
      check_register(ADDRESS_EVENTS, 32'h0, {where, ": EVENTS"});
      check_register(ADDRESS_TILES_DONE, 32'h0, {where, ": TILES_DONE"});
      check_register(ADDRESS_TILES_DROPPED, 32'h0, {where, ": TILES_DROPPED"});
      check_register(ADDRESS_SOLVE_CYCLES_MAX, 32'h0, {where, ": SOLVE_CYCLES_MAX"});
    end
  endtask

  // Waits for irq after a summary beat, within a bounded time
  task automatic expect_irq_after_summary(input int order, input string where);
    int waited;
    waited = 0;
    while (!sequence_done[order] && waited < int'(tile_limit())) begin
      @(posedge core_clk);
      waited = waited + 1;
    end
    if (!sequence_done[order]) begin
      fail($sformatf("%s: tile %0d never completed", where, order));
      return;
    end
    waited = 0;
    while (irq !== 1'b1 && waited < 8) begin
      @(negedge axi_clk);
      waited = waited + 1;
    end
    if (irq !== 1'b1) begin
      fail($sformatf("%s: irq did not rise within 8 axi_clk cycles of tile %0d's summary beat", where, order));
    end
  endtask

  // ---------------------------------------------------------------------
  // workload
  // ---------------------------------------------------------------------

  task automatic run_workload();
    start_up(1'b0);
    set_enable(1'b1);
    stream_tiles(0, tile_count - 1);
    wait_tiles(tile_count, tile_count * tile_limit());
    wait_source(1000);
    check_quiet_state("after the workload");
    $display("FIGURE lanes %0d", lanes);
    check_intervals(0, tile_count - 1, 1'b1);
    check_latencies(0, tile_count - 1, 1'b1);
    print_solve_cycles();
  endtask

  // ---------------------------------------------------------------------
  // backpressure
  // ---------------------------------------------------------------------

  task automatic run_backpressure();
    start_up(1'b0);
    sink_pattern[0] = SINK_DROP_EACH_LAST_24;
    sink_pattern[1] = SINK_DROP_488;
    sink_pattern[2] = SINK_DROP_511;
    sink_pattern[3] = SINK_RANDOM_LABELS;
    sink_pattern[4] = SINK_RANDOM;
    sink_pattern[5] = SINK_DROP_EACH_LAST_24;
    // A long stall in the label beats, so that the labeler's input queue fills
    sink_pattern[6] = SINK_HOLD_128;
    source_gap_percent = 20;
    set_enable(1'b1);
    stream_tiles(0, tile_count - 1);
    wait_tiles(tile_count, tile_count * 2 * tile_limit());
    wait_source(1000);
    check_quiet_state("after the back-pressure tiles");

    // Drops end at the last label beat, so the next offset must not move
    for (int order = 1; order < tile_count; order++) begin
      if (sink_pattern[order - 1] != SINK_RANDOM && !sequence_latency_valid[order]) begin
        fail($sformatf("tile %0d: m_axis_tready was low after the previous tile's last label beat", order));
      end
    end
    check_latencies(0, tile_count - 1, 1'b0);
  endtask

  // ---------------------------------------------------------------------
  // registers
  // ---------------------------------------------------------------------

  task automatic check_width(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] restore,
                             input string name);
    logic [31:0] expected;
    axi_write(address, 32'hFFFFFFFF);
    check_register(address, mask, {name, " after writing all ones"});
    axi_write(address, 32'h0);
    check_register(address, 32'h0, {name, " after writing zero"});
    axi_write(address, 32'h5AA5C33C);
    check_register(address, 32'h5AA5C33C & mask, {name, " after writing a pattern"});

    // Byte strobes, one lane at a time
    axi_write(address, 32'h0);
    expected = 32'h0;
    for (int lane = 0; lane < 4; lane++) begin
      axi_write(address, 32'hFFFFFFFF, 4'(1 << lane));
      expected = expected | (32'hFF << (8 * lane));
      check_register(address, expected & mask, $sformatf("%s after a write with strobe %04b", name, 4'(1 << lane)));
    end
    axi_write(address, 32'h0, 4'b0000);
    check_register(address, mask, {name, " after a write with no strobe"});
    axi_write(address, restore);
  endtask

  task automatic run_registers();
    logic [31:0] data;
    logic [31:0] old_data;
    logic [31:0] new_data;
    logic [1:0] response;
    bit timed_out;
    logic [11:0] unmapped[10];

    start_up(1'b0);
    check_reset_values("after reset", 1'b1);
    if (irq !== 1'b0) begin
      fail("irq is high after reset");
    end

    // Widths and strobes of the read-write registers
    check_width(ADDRESS_CTRL, 32'h1, 32'h0, "CTRL");
    check_width(ADDRESS_IRQ_ENABLE, 32'hF, 32'h0, "IRQ_ENABLE");
    check_width(ADDRESS_TUKEY_CUTOFF, 32'hFFFF, 32'h0100, "TUKEY_CUTOFF");
    check_width(ADDRESS_DEPTH_WEAK, 32'hFFFF, 32'h0040, "DEPTH_WEAK");
    check_width(ADDRESS_DEPTH_STRONG, 32'hFFFF, 32'h0100, "DEPTH_STRONG");
    check_width(ADDRESS_HEIGHT_WEAK, 32'hFFFF, 32'h0040, "HEIGHT_WEAK");
    check_width(ADDRESS_HEIGHT_STRONG, 32'hFFFF, 32'h0100, "HEIGHT_STRONG");
    check_irq(1'b0, "no events pending");

    // Read-only registers and W1C with nothing set
    axi_write(ADDRESS_ID, 32'hFFFFFFFF);
    axi_write(ADDRESS_STATUS, 32'hFFFFFFFF);
    axi_write(ADDRESS_TILES_DONE, 32'hFFFFFFFF);
    axi_write(ADDRESS_TILES_DROPPED, 32'hFFFFFFFF);
    axi_write(ADDRESS_SOLVE_CYCLES_MAX, 32'hFFFFFFFF);
    axi_write(ADDRESS_EVENTS, 32'hFFFFFFFF);
    check_reset_values("after writes to read-only registers", 1'b1);

    // Unmapped addresses read 0 and ignore writes
    unmapped = '{12'h034, 12'h038, 12'h03C, 12'h040, 12'h0FC, 12'h100, 12'h414, 12'h7FC, 12'h800, 12'hFFC};
    foreach (unmapped[index]) begin
      axi_write(unmapped[index], 32'hFFFFFFFF);
      check_register(unmapped[index], 32'h0, $sformatf("unmapped 0x%03h", unmapped[index]));
    end
    check_reset_values("after writes to unmapped addresses", 1'b1);

    // Handshake orders and delayed ready
    axi_write_raw(ADDRESS_TUKEY_CUTOFF, 32'h1234, 4'hF, 3, 0, response, timed_out);
    if (timed_out || response !== 2'b00) begin
      fail("write with its data ahead of its address failed");
    end
    check_register(ADDRESS_TUKEY_CUTOFF, 32'h1234, "TUKEY_CUTOFF after data before address");
    axi_write_raw(ADDRESS_TUKEY_CUTOFF, 32'h4321, 4'hF, 0, 5, response, timed_out);
    if (timed_out || response !== 2'b00) begin
      fail("write with its address ahead of its data failed");
    end
    check_register(ADDRESS_TUKEY_CUTOFF, 32'h4321, "TUKEY_CUTOFF after address before data");
    axi_bready_delay = 5;
    axi_rready_delay = 4;
    axi_write(ADDRESS_DEPTH_WEAK, 32'h0077);
    check_register(ADDRESS_DEPTH_WEAK, 32'h0077, "DEPTH_WEAK with bready and rready held low");
    axi_bready_delay = 0;
    axi_rready_delay = 0;

    // A read and a write in the same cycle: the read is served first
    fork
      axi_read(ADDRESS_TUKEY_CUTOFF, old_data);
      axi_write(ADDRESS_TUKEY_CUTOFF, 32'h0BEE);
    join
    if (old_data !== 32'h4321) begin
      fail($sformatf("read in the same cycle as a write returned %08h, expected the old value 00004321", old_data));
    end
    check_register(ADDRESS_TUKEY_CUTOFF, 32'h0BEE, "TUKEY_CUTOFF after the same-cycle write");
    axi_write(ADDRESS_TUKEY_CUTOFF, 32'h0100);
    axi_write(ADDRESS_DEPTH_WEAK, 32'h0040);

    // One tile, paused halfway by CTRL.ENABLE
    axi_write(ADDRESS_IRQ_ENABLE, {28'b0, EVENT_TILE_DONE});
    set_enable(1'b1);
    fork
      stream_tiles(0, 0);
    join_none
    while (!(source_beat >= 400)) begin
      @(posedge core_clk);
    end
    set_enable(1'b0);
    wait_core(8);
    new_data = 32'(accepted_beats);
    wait_core(300);
    if (32'(accepted_beats) != new_data || s_axis_tready !== 1'b0) begin
      fail($sformatf("input beats were accepted with CTRL.ENABLE at 0 (%0d, then %0d)", new_data, accepted_beats));
    end
    if (new_data >= 1024 || new_data < 400) begin
      fail($sformatf("the pause stopped the input after %0d beats", new_data));
    end
    set_enable(1'b1);
    while (!(source_done_through >= 0)) begin
      @(posedge core_clk);
    end
    wait_core(200);
    check_register(ADDRESS_STATUS, STATUS_BUSY, "STATUS while a tile is in the engine");
    expect_irq_after_summary(0, "tile done");
    wait_core(16);
    check_quiet_state("after one tile");
    read_register(ADDRESS_SOLVE_CYCLES_MAX, data);
    if (data == 0 || data > 100000) begin
      fail($sformatf("SOLVE_CYCLES_MAX reads %0d after a tile", data));
    end

    // Interrupt masking and W1C
    check_irq(1'b1, "TILE_DONE pending and enabled");
    axi_write(ADDRESS_IRQ_ENABLE, 32'h0);
    check_irq(1'b0, "TILE_DONE pending, interrupts disabled");
    axi_write(ADDRESS_IRQ_ENABLE, {28'b0, EVENT_TILE_DONE});
    check_irq(1'b1, "TILE_DONE enabled again");
    axi_write(ADDRESS_EVENTS, 32'h0);
    check_register(ADDRESS_EVENTS, {28'b0, expected_events}, "EVENTS after writing zero");
    axi_write(ADDRESS_EVENTS, {28'b0, ~expected_events});
    check_register(ADDRESS_EVENTS, {28'b0, expected_events}, "EVENTS after clearing bits that are not set");
    axi_write(ADDRESS_EVENTS, 32'hF, 4'b1110);
    check_register(ADDRESS_EVENTS, {28'b0, expected_events}, "EVENTS after a clear without its byte strobe");
    clear_events(EVENT_TILE_DONE);
    check_register(ADDRESS_EVENTS, {28'b0, expected_events}, "EVENTS after clearing TILE_DONE");
    check_irq(1'b0, "TILE_DONE cleared");

    // A malformed tile raises its own event
    axi_write(ADDRESS_IRQ_ENABLE, {28'b0, EVENT_MALFORMED});
    configured_through = 1;
    run_source(1, 1);
    wait_core(40);
    check_register(ADDRESS_EVENTS, {28'b0, expected_events}, "EVENTS after a malformed tile");
    check_register(ADDRESS_TILES_DROPPED, 32'd1, "TILES_DROPPED after a malformed tile");
    check_irq(1'b1, "MALFORMED pending and enabled");
    axi_write(ADDRESS_TILES_DONE, 32'h0);
    axi_write(ADDRESS_TILES_DROPPED, 32'h0);
    check_register(ADDRESS_TILES_DONE, 32'd1, "TILES_DONE after a write");
    check_register(ADDRESS_TILES_DROPPED, 32'd1, "TILES_DROPPED after a write");
    clear_events(4'hF);
    check_irq(1'b0, "every event cleared");
    check_quiet_state("at the end");
  endtask

  // ---------------------------------------------------------------------
  // malformed
  // ---------------------------------------------------------------------

  task automatic run_malformed();
    int last_good;
    start_up(1'b0);
    set_enable(1'b1);

    // Entries up to the one before last are framed as the table says
    last_good = tile_count - 3;
    stream_tiles(0, last_good);
    wait_source(tile_count * tile_limit());
    wait_tiles(sequence_count, tile_limit());
    check_quiet_state("after the malformed tiles");

    // Core reset in mid-tile while the source carries on with that tile
    fork
      stream_tiles(last_good + 1, tile_count - 1);
    join_none
    while (!(source_tile == last_good + 1 && source_beat >= 500)) begin
      @(posedge core_clk);
    end
    pulse_core_reset(4, 1'b1);
    wait_source(3 * tile_limit());
    wait_tiles(sequence_count, tile_limit());
    check_quiet_state("after a core reset in mid-tile");
    if (dropped_count != 1) begin
      fail($sformatf("bench framing after the core reset counted %0d dropped tiles", dropped_count));
    end
  endtask

  // ---------------------------------------------------------------------
  // labels and fallback
  // ---------------------------------------------------------------------

  task automatic run_labels();
    start_up(1'b0);
    set_enable(1'b1);
    stream_tiles(0, tile_count - 1);
    wait_tiles(tile_count, tile_count * tile_limit());
    wait_source(1000);
    check_quiet_state("after the label tiles");
    check_intervals(0, tile_count - 1, 1'b0);
    check_latencies(0, tile_count - 1, 1'b1);
  endtask

  task automatic run_fallback();
    start_up(1'b0);
    set_enable(1'b1);
    stream_tiles(0, tile_count - 1);
    wait_tiles(tile_count, tile_count * tile_limit());
    wait_source(1000);
    check_quiet_state("after the fallback tiles");
    if (!expected_events[3]) begin
      fail("case table: no tile in this run falls back");
    end
    check_latencies(0, tile_count - 1, 1'b1);
    check_intervals(0, tile_count - 1, 1'b0);

    // A core reset clears FIT_FALLBACK with the other events and counters
    pulse_core_reset(8, 1'b0);
    check_quiet_state("after a core reset that follows a fallback");
  endtask

  // ---------------------------------------------------------------------
  // events
  // ---------------------------------------------------------------------

  task automatic run_events();
    int good;
    int rises;
    int dropped_before;
    longint write_return_cycle;
    longint base;
    logic [31:0] data;
    bit seen_with_axi;
    bit seen_between;

    start_up(1'b0);
    good = tile_count - 1;
    for (int order = 0; order < good; order++) begin
      sink_pattern[order] = SINK_SUMMARY_PHASE;
    end
    axi_write(ADDRESS_IRQ_ENABLE, {28'b0, EVENT_TILE_DONE | EVENT_MALFORMED});
    set_enable(1'b1);
    fork
      stream_tiles(0, good - 1);
    join_none

    // One interrupt per tile, served before the next tile ends
    for (int order = 0; order < good; order++) begin
      expect_irq_after_summary(order, $sformatf("tile %0d", order));
      check_register(ADDRESS_EVENTS, {28'b0, EVENT_TILE_DONE}, $sformatf("EVENTS after tile %0d", order),
                     {28'b0, EVENT_TILE_DONE | EVENT_MALFORMED});
      check_register(ADDRESS_TILES_DONE, order + 1, $sformatf("TILES_DONE after tile %0d", order));
      clear_events(4'hF);
      check_irq(1'b0, $sformatf("tile %0d's events cleared", order));
    end
    wait_source(1000);
    wait_core(64);
    if (irq_rises != good) begin
      fail($sformatf("%0d interrupts for %0d tiles", irq_rises, good));
    end
    seen_with_axi = 1'b0;
    seen_between = 1'b0;
    for (int order = 0; order < good; order++) begin
      if (sequence_summary_phase[order]) begin
        seen_with_axi = 1'b1;
      end else begin
        seen_between = 1'b1;
      end
    end
    if (!seen_with_axi || !seen_between) begin
      fail("summary beats were not accepted on both core_clk phases");
    end
    expected_events = 4'b0000;
    check_quiet_state("after the interrupt tiles");

    // A malformed tile ending in each core_clk cycle around a clear of
    // MALFORMED: an event after the clear's response must survive it
    for (int offset = -20; offset <= 8; offset++) begin
      if (offset > -20 && offset < -8 && offset != -12) begin
        continue;
      end
      dropped_before = dropped_count;
      rises = irq_rises;
      wait_core_phase(offset[0]);
      base = core_cycle;
      configured_through = good;
      source_last_release = base + 24 + longint'(offset);
      fork
        run_source(good, good);
      join_none
      wait_core(22);
      axi_write(ADDRESS_EVENTS, {28'b0, EVENT_MALFORMED});
      write_return_cycle = core_cycle;
      wait_source(200);
      wait_core(40);
      read_register(ADDRESS_EVENTS, data);
      if (last_input_accept_cycle >= write_return_cycle && data[1] !== 1'b1) begin
        fail($sformatf("offset %0d: a tile discarded %0d cycles after the clear's response left MALFORMED at 0",
                       offset, last_input_accept_cycle - write_return_cycle));
      end
      if (last_input_accept_cycle + 16 < write_address_cycle && data[1] !== 1'b0) begin
        fail($sformatf("offset %0d: a clear %0d cycles after the discard left MALFORMED set",
                       offset, write_address_cycle - last_input_accept_cycle));
      end
      check_irq(data[1], $sformatf("offset %0d, MALFORMED %0b", offset, data[1]));
      check_register(ADDRESS_TILES_DROPPED, dropped_count, $sformatf("offset %0d: TILES_DROPPED", offset));
      if (dropped_count != dropped_before + 1) begin
        fail("case table: the event tile is not malformed");
      end
      if (data[1]) begin
        if (irq_rises != rises + 1) begin
          fail($sformatf("offset %0d: %0d interrupts for one event", offset, irq_rises - rises));
        end
        clear_events(EVENT_MALFORMED);
      end
      expected_events = expected_events & ~EVENT_MALFORMED;
      wait_core(32);
      check_register(ADDRESS_EVENTS, 32'h0, $sformatf("offset %0d: EVENTS after the last clear", offset));
      check_irq(1'b0, $sformatf("offset %0d, events cleared", offset));
    end
    source_last_release = 0;
    check_quiet_state("after the clear sweep");
  endtask

  // ---------------------------------------------------------------------
  // Resets in traffic
  // ---------------------------------------------------------------------

  // Core reset from an edge of the given phase. The source drops its tile and
  // offers the next entry's first beat while the reset is held, and a read
  // is issued in the first axi_clk cycle after the release.
  longint core_reset_start;

  task automatic core_reset_enter(input bit with_axi, input int first, input int last);
    wait_core_phase(with_axi);
    core_rst_n = 1'b0;
    core_reset_start = core_cycle;
    source_abort = 1'b1;
    // The new tile's first beat is offered once the reset has acted, since
    // the loader may still take a beat in the two edges before
    fork
      begin
        wait (!source_busy);
        source_abort = 1'b0;
        while (!core_held) begin
          @(negedge core_clk);
        end
        stream_tiles(first, last);
      end
    join_none
  endtask

  task automatic core_reset_restart(input int cycles, input bit with_axi, input int first, input int last);
    core_reset_enter(with_axi, first, last);
    core_reset_leave(cycles);
  endtask

  task automatic core_reset_leave(input int cycles);
    logic [31:0] data;
    longint release_cycle;
    longint beats;
    do begin
      @(negedge core_clk);
    end while (core_cycle < core_reset_start + cycles);
    core_rst_n = 1'b1;
    release_cycle = core_cycle;
    beats = accepted_beats;
    read_register(ADDRESS_STATUS, data);
    while (accepted_beats == beats && core_cycle < release_cycle + 32) begin
      @(posedge core_clk);
    end
    if (accepted_beats == beats) begin
      fail("the first beat offered across a core reset was not accepted within 32 cycles of the release");
    end
  endtask

  task automatic run_reset_core();
    longint start;
    int edges;
    int done;
    logic [31:0] data;

    start_up(1'b1);
    axi_write(ADDRESS_IRQ_ENABLE, 32'hF);
    set_enable(1'b1);

    // Reset while entry 0's labels leave and entry 1 loads
    fork
      stream_tiles(0, 1);
    join_none
    while (!(output_beats_checked >= 200)) begin
      @(posedge core_clk);
    end
    core_reset_restart(4, 1'b1, 2, 2);
    done = tiles_completed;
    wait_tiles(done + 1, tile_limit());
    wait_source(1000);
    check_quiet_state("after a core reset in mid-traffic");

    // Reset in entry 3's trailer, on the other phase and one cycle longer
    fork
      stream_tiles(3, 3);
    join_none
    while (!(fifo_level() > 0 && int'(expected_fifo[expected_head % FIFO_DEPTH].beat) > LABEL_BEATS + 4)) begin
      @(posedge core_clk);
    end
    core_reset_restart(5, 1'b0, 4, 4);
    done = tiles_completed;
    wait_tiles(done + 1, tile_limit());
    wait_source(1000);
    check_quiet_state("after a core reset in a trailer");

    // Core reset held: the control port keeps answering
    core_reset_enter(1'b1, 5, 5);
    wait_core(8);
    start = axi_cycle;
    check_register(ADDRESS_STATUS, STATUS_CORE_RESET, "STATUS with the core reset held", STATUS_CORE_RESET);
    axi_write(ADDRESS_IRQ_ENABLE, 32'h3);
    check_register(ADDRESS_IRQ_ENABLE, 32'h3, "IRQ_ENABLE written with the core reset held");
    check_register(ADDRESS_EVENTS, 32'h0, "EVENTS with the core reset held");
    check_register(ADDRESS_TILES_DONE, 32'h0, "TILES_DONE with the core reset held");
    check_register(ADDRESS_TILES_DROPPED, 32'h0, "TILES_DROPPED with the core reset held");
    check_register(ADDRESS_SOLVE_CYCLES_MAX, 32'h0, "SOLVE_CYCLES_MAX with the core reset held");
    axi_write(ADDRESS_TUKEY_CUTOFF, {16'h0, programmed_config[15:0]});
    check_irq(1'b0, "core reset held");
    wait_core(200);
    edges = int'(axi_cycle - start);
    if (edges < 100) begin
      fail($sformatf("s_axil_aclk rose %0d times in %0d core cycles of core reset", edges, 2 * edges));
    end
    core_reset_leave(4);
    wait_tiles(tiles_completed + 1, tile_limit());
    wait_source(1000);
    check_quiet_state("after a long core reset");

    // Core reset in each core_clk cycle of a clear command's crossing
    for (int offset = 0; offset < 4; offset++) begin
      configured_through = 6;
      run_source(6, 6);
      wait_core(40);
      check_register(ADDRESS_EVENTS, {28'b0, EVENT_MALFORMED}, $sformatf("offset %0d: MALFORMED before the clear", offset),
                     {28'b0, EVENT_MALFORMED});
      fork
        axi_write(ADDRESS_EVENTS, {28'b0, EVENT_MALFORMED});
        begin
          do begin
            @(posedge core_clk);
          end while (!(s_axil_awvalid && s_axil_awready === 1'b1 && !core_edge_with_axi));
          repeat (offset) @(posedge core_clk);
          @(negedge core_clk);
          core_rst_n = 1'b0;
          repeat (4) @(negedge core_clk);
          core_rst_n = 1'b1;
        end
      join
      wait_core(16);
      check_register(ADDRESS_EVENTS, 32'h0, $sformatf("offset %0d: EVENTS after the core reset", offset));
      check_register(ADDRESS_TILES_DROPPED, 32'h0, $sformatf("offset %0d: TILES_DROPPED after the core reset", offset));
      run_source(6, 6);
      wait_core(40);
      check_register(ADDRESS_EVENTS, {28'b0, EVENT_MALFORMED}, $sformatf("offset %0d: MALFORMED after the reset", offset));
      wait_core(40);
      check_register(ADDRESS_EVENTS, {28'b0, EVENT_MALFORMED}, $sformatf("offset %0d: MALFORMED later", offset));
      clear_events(EVENT_MALFORMED);
    end
    check_quiet_state("after the clear-command resets");
  endtask

  // Control reset while entry 1 runs and entry 2 loads, then the snapshot
  // sweep: the control reset in each cycle around a tile start
  task automatic run_reset_control();
    longint beats;
    longint release_cycle;
    longint start;
    int order;
    logic [31:0] data;

    start_up(1'b1);
    axi_write(ADDRESS_IRQ_ENABLE, 32'hF);
    set_enable(1'b1);
    fork
      stream_tiles(0, 2);
    join_none
    wait_tiles(1, 2 * tile_limit());
    while (!(configured_through >= 2 && source_tile == 2 && source_beat >= 300)) begin
      @(posedge core_clk);
    end

    // Registers return to their reset values, events and counters stay. A
    // read is issued in the first axi_clk cycle after the release.
    pulse_control_reset(4);
    read_register(ADDRESS_ID, data);
    check_reset_values("after a control reset", 1'b0);
    check_register(ADDRESS_TILES_DONE, 32'd1, "TILES_DONE after a control reset");
    check_register(ADDRESS_EVENTS, {28'b0, EVENT_TILE_DONE}, "TILE_DONE after a control reset",
                   {28'b0, EVENT_TILE_DONE});
    beats = accepted_beats;
    wait_core(300);
    if (accepted_beats != beats) begin
      fail("input beats were accepted after a control reset, before CTRL.ENABLE was written");
    end

    // The running tile finishes with its snapshot, the paused one resumes
    wait_tiles(2, 2 * tile_limit());
    write_config(tile(2).settings);
    set_enable(1'b1);
    wait_tiles(3, 2 * tile_limit());
    wait_source(1000);
    check_quiet_state("after a control reset in mid-traffic");

    // Snapshot sweep
    for (int index = 3; index < tile_count; index++) begin
      int offset;
      string which;
      offset = index - 6;
      write_config(tile(index).settings);
      if (input_blocked) begin
        set_enable(1'b1);
      end
      configured_through = index;
      source_last_release = core_cycle + 100000;
      fork
        run_source(index, index);
      join_none
      while (!(source_waiting_last)) begin
        @(posedge core_clk);
      end
      wait_core(4);
      wait_core_phase(index[0]);
      start = core_cycle + 8;
      source_last_release = start + longint'(offset);
      while (core_cycle < start) begin
        @(negedge core_clk);
      end
      s_axil_aresetn = 1'b0;
      repeat (8) @(negedge core_clk);
      s_axil_aresetn = 1'b1;
      control_reset_done();
      wait_axi(2);
      write_config(tile(index).alt_settings);
      alternate_live = 1'b1;
      set_enable(1'b1);
      wait_source(1000);
      wait_tiles(tiles_completed + 1, 2 * tile_limit());
      alternate_live = 1'b0;
      order = sequence_count - 1;
      which = sequence_alternate[order] ? "second" : "first";
      $display("%s: control reset at cycle %0d, acted at %0d, tile started at %0d with the %s configuration",
               test_name, start, control_effect_cycle, sequence_accept_cycle[order], which);
    end
    source_last_release = 0;
    check_quiet_state("after the snapshot sweep");
  endtask

  // Both resets together
  // Test mode from the random start state, with the reset pins inactive. In
  // shift every clock gate passes core_clk, so s_axil_aclk follows it. With
  // test_mode alone the synchronizers are bypassed, so each reset pin acts on
  // its domain by the first edge, and the slave answers as soon as its pin is
  // high again. The core pin is then judged in both levels through
  // STATUS.CORE_RESET and s_axis_tready. The reset windows are not judged
  // here, because they describe the synchronizers.
  task automatic check_test_mode();
    logic [31:0] data;
    int differences;

    // Shift
    core_rst_n = 1'b1;
    s_axil_aresetn = 1'b1;
    test_mode = 1'b1;
    scan_en = 1'b1;
    repeat (4) @(negedge core_clk);
    differences = 0;
    repeat (16) begin
      @(posedge core_clk);
      #(0.001);
      if (axi_clk !== 1'b1) begin
        differences = differences + 1;
      end
      @(negedge core_clk);
      #(0.001);
      if (axi_clk !== 1'b0) begin
        differences = differences + 1;
      end
    end
    if (differences != 0) begin
      fail($sformatf("shift mode: s_axil_aclk differed from core_clk in %0d of 32 phases", differences));
    end

    // Reset pins acting without the synchronizers
    scan_en = 1'b0;
    core_rst_n = 1'b0;
    s_axil_aresetn = 1'b0;
    @(negedge core_clk);
    #(0.001);
    if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0) begin
      fail($sformatf("test mode: s_axis_tready %0b and m_axis_tvalid %0b after the first edge of a core reset",
                     s_axis_tready, m_axis_tvalid));
    end
    if ({s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid} !== 5'b00000) begin
      fail($sformatf("test mode: awready %0b wready %0b arready %0b bvalid %0b rvalid %0b after the first edge of a control reset",
                     s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid));
    end
    repeat (3) @(negedge core_clk);
    s_axil_aresetn = 1'b1;
    repeat (2) @(negedge core_clk);
    axi_read(ADDRESS_ID, data);
    if ((data & 32'hFFFF_FF00) !== 32'h5344_0100) begin
      fail($sformatf("test mode: ID reads %08h two cycles after the control reset", data));
    end

    // Core pin low, then high
    // ENABLE is cleared again before the core pin rises, because the core
    // leaves reset at the first edge here while the reset monitor still
    // expects three edges of synchronizer.
    axi_write(ADDRESS_CTRL, 32'h1);
    wait_core(8);
    check_register(ADDRESS_STATUS, STATUS_CORE_RESET, "test mode: STATUS with core_rst_n low", STATUS_CORE_RESET);
    if (s_axis_tready !== 1'b0) begin
      fail($sformatf("test mode: s_axis_tready %0b with core_rst_n low and CTRL.ENABLE set", s_axis_tready));
    end
    axi_write(ADDRESS_CTRL, 32'h0);
    core_rst_n = 1'b1;
    wait_core(4);
    axi_write(ADDRESS_CTRL, 32'h1);
    wait_core(8);
    check_register(ADDRESS_STATUS, 32'h0, "test mode: STATUS with core_rst_n high", STATUS_CORE_RESET);
    if (s_axis_tready !== 1'b1) begin
      fail($sformatf("test mode: s_axis_tready %0b with core_rst_n high and CTRL.ENABLE set", s_axis_tready));
    end
    axi_write(ADDRESS_CTRL, 32'h0);
    wait_core(8);
    @(negedge core_clk);
    test_mode = 1'b0;
    axi_edges_in_reset = 0;
  endtask

  task automatic run_reset_both();
    int edges;
    logic [31:0] data;

    check_test_mode();

    // Random start, released at the minimum length; s_axil_aclk runs throughout
    start_up(1'b1);
    if (axi_edges_in_reset < 4) begin
      fail($sformatf("s_axil_aclk rose %0d times while both resets were held for four of its cycles", axi_edges_in_reset));
    end
    check_reset_values("after both resets from a random state", 1'b1);

    // Mid-traffic, on each phase, with an access in the first cycle after
    for (int round = 0; round < 2; round++) begin
      int checked;
      axi_write(ADDRESS_IRQ_ENABLE, 32'hF);
      set_enable(1'b1);
      checked = output_beats_checked;
      fork
        stream_tiles(2 * round, 2 * round + 1);
      join_none
      while (!(output_beats_checked >= checked + 150 + 400 * round)) begin
        @(posedge core_clk);
      end
      edges = axi_edges_in_reset;
      stop_source();
      fork
        pulse_both_resets(4 + round, round[0]);
        begin
          wait (!s_axil_aresetn);
          wait (s_axil_aresetn);
          read_register(ADDRESS_CTRL, data);
          if (data !== 32'h0) begin
            fail($sformatf("CTRL reads %08h in the first access after both resets", data));
          end
        end
      join
      if (axi_edges_in_reset - edges < 4 + round) begin
        fail($sformatf("s_axil_aclk rose %0d times during both resets", axi_edges_in_reset - edges));
      end
      check_reset_values($sformatf("after both resets, round %0d", round), 1'b1);
    end

    // Then traffic again
    axi_write(ADDRESS_IRQ_ENABLE, 32'hF);
    set_enable(1'b1);
    stream_tiles(4, 4);
    wait_tiles(tiles_completed + 1, 2 * tile_limit());
    wait_source(1000);
    check_quiet_state("after both resets");

    // Releases apart: core first, then control first
    for (int order = 0; order < 2; order++) begin
      wait_core_phase(order[0]);
      core_rst_n = 1'b0;
      s_axil_aresetn = 1'b0;
      repeat (8) @(negedge core_clk);
      if (order == 0) begin
        core_rst_n = 1'b1;
        repeat (7) @(negedge core_clk);
        s_axil_aresetn = 1'b1;
      end else begin
        s_axil_aresetn = 1'b1;
        repeat (7) @(negedge core_clk);
        core_rst_n = 1'b1;
      end
      control_reset_done();
      wait_core(8);
      check_reset_values($sformatf("after resets released apart, order %0d", order), 1'b1);
    end

    // Control reset in each core_clk cycle of a clear command's crossing:
    // the clear may or may not act, but a later event must stick
    for (int offset = 0; offset < 4; offset++) begin
      axi_write(ADDRESS_IRQ_ENABLE, 32'hF);
      set_enable(1'b1);
      configured_through = 5;
      run_source(5, 5);
      wait_core(40);
      fork
        axi_write(ADDRESS_EVENTS, {28'b0, EVENT_MALFORMED});
        begin
          do begin
            @(posedge core_clk);
          end while (!(s_axil_awvalid && s_axil_awready === 1'b1 && !core_edge_with_axi));
          repeat (offset) @(posedge core_clk);
          @(negedge core_clk);
          s_axil_aresetn = 1'b0;
          repeat (8) @(negedge core_clk);
          s_axil_aresetn = 1'b1;
          control_reset_done();
        end
      join
      wait_core(16);
      read_register(ADDRESS_EVENTS, data);
      if (data[3:0] !== 4'b0000 && data[3:0] !== EVENT_MALFORMED) begin
        fail($sformatf("offset %0d: EVENTS reads %08h after a clear cut by a control reset", offset, data));
      end
      if (data[1]) begin
        clear_events(EVENT_MALFORMED);
      end
      expected_events = expected_events & ~EVENT_MALFORMED;
      set_enable(1'b1);
      run_source(5, 5);
      wait_core(40);
      check_register(ADDRESS_EVENTS, {28'b0, EVENT_MALFORMED}, $sformatf("offset %0d: MALFORMED after the reset", offset));
      wait_core(40);
      check_register(ADDRESS_EVENTS, {28'b0, EVENT_MALFORMED}, $sformatf("offset %0d: MALFORMED later", offset));
      clear_events(EVENT_MALFORMED);
    end
    check_quiet_state("after the clear-command resets");
  endtask

  // ---------------------------------------------------------------------
  // dense_maps
  // ---------------------------------------------------------------------

  task automatic run_dense_maps();
    start_up(1'b0);
    set_enable(1'b1);
    stream_tiles(0, tile_count - 1);
    wait_tiles(tile_count, tile_count * tile_limit());
    wait_source(1000);
    check_quiet_state("after the dense maps");
    for (int order = 0; order + 1 < sequence_count; order++) begin
      $display("%s: tile %0d (entry %0d) interval %0d cycles", test_name, order, sequence_entry[order],
               tile_interval(order));
    end
    check_intervals(0, tile_count - 1, 1'b1, "dense_tile_interval_cycles");
    check_latencies(0, tile_count - 1, 1'b0);
  endtask

  // ---------------------------------------------------------------------
  // Run selection
  // ---------------------------------------------------------------------

  initial begin
    int seed;
    failures = 0;
    reported_failures = 0;
    reported_mismatches = 0;
    core_cycle = 0;
    axi_cycle = 0;
    lanes = 0;
    seed = 1;
    if ($value$plusargs("seed=%d", seed)) begin
    end
    random_state = 32'h2545F491 ^ seed;
    core_pin_history = 4'b1111;
    control_pin_history = 4'b1111;
    core_judging = 1'b0;
    control_judging = 1'b0;
    control_effect_cycle = 0;
    core_reset_count = 0;
    control_reset_count = 0;
    axi_edges_in_reset = 0;
    core_edge_with_axi = 1'b0;
    axi_phase_known = 1'b0;
    source_tile = 0;
    source_beat = 0;
    source_done_through = -1;
    configured_through = -1;
    source_busy = 1'b0;
    source_abort = 1'b0;
    source_waiting_last = 1'b0;
    source_gap_percent = 0;
    source_last_release = 0;
    expected_head = 0;
    expected_tail = 0;
    sequence_count = 0;
    for (int order = 0; order < SEQUENCE_DEPTH; order++) begin
      sink_pattern[order] = SINK_READY;
      sequence_mismatches[order] = 0;
      sequence_presented[order] = 1'b0;
      sequence_done[order] = 1'b0;
      sequence_latency_valid[order] = 1'b0;
      sequence_alternate[order] = 1'b0;
    end
    accepted_beats = 0;
    stream_generation = 0;
    last_input_accept_cycle = 0;
    last_summary_cycle = 0;
    tiles_completed = 0;
    output_beats_checked = 0;
    mismatches = 0;
    alternate_live = 1'b0;
    input_blocked = 1'b1;
    enable_written_cycle = 0;
    sink_default_percent = 100;
    drop_sequence = -1;
    drop_beat = -1;
    sink_random_start = 1'b0;
    axi_bready_delay = 0;
    axi_rready_delay = 0;
    axi_responses = 0;
    write_response_pending = 1'b0;
    read_data_pending = 1'b0;
    output_pending = 1'b0;
    programmed_config = DEFAULT_CONFIG;
    write_lock = 1'b0;
    read_lock = 1'b0;
    write_address_cycle = 0;
    irq_rises = 0;
    irq_previous = 1'b0;
    clear_stream_state();
    m_axis_tready <= 1'b1;
    idle_inputs();
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 16'h0;
    core_rst_n = 1'b0;
    s_axil_aresetn = 1'b0;

    trace = $test$plusargs("trace");
    test_name = "workload";
    if ($value$plusargs("test=%s", test_name)) begin
    end
    load_cases(test_name);

    case (test_name)
      "workload": run_workload();
      "backpressure": run_backpressure();
      "registers": run_registers();
      "malformed": run_malformed();
      "labels": run_labels();
      "fallback": run_fallback();
      "events": run_events();
      "reset_core": run_reset_core();
      "reset_control": run_reset_control();
      "reset_both": run_reset_both();
      "dense_maps": run_dense_maps();
      default: fail({"unknown run ", test_name});
    endcase
    finish_run();
  end

endmodule

// Unit clock gates of the whole block, which must give no edge while their unit is idle
module tb_unit_gates;

  import sdd_pkg::LANES;

  localparam int TILES = 3;
  localparam logic [15:0] HEIGHT = 16'd1000;
  localparam int GAP_BEAT = 511;
  localparam int SETTLE = 64;
  localparam int WINDOW = 256;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic s_axil_aresetn = 1'b0;
  logic axi_clk;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;

  logic [63:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic s_axis_tlast = 1'b0;
  logic [63:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b1;
  logic m_axis_tlast;
  logic m_axis_tuser;

  logic [11:0] awaddr = '0;
  logic awvalid = 1'b0;
  logic awready;
  logic [31:0] wdata = '0;
  logic wvalid = 1'b0;
  logic wready;
  logic [1:0] bresp;
  logic bvalid;
  logic bready = 1'b0;
  logic [11:0] araddr = '0;
  logic arvalid = 1'b0;
  logic arready;
  logic [31:0] rdata;
  logic [1:0] rresp;
  logic rvalid;
  logic rready = 1'b0;
  logic irq;
  logic [15:0] scan_out;

  always #5 core_clk = ~core_clk;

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
    .s_axil_awaddr(awaddr),
    .s_axil_awprot(3'd0),
    .s_axil_awvalid(awvalid),
    .s_axil_awready(awready),
    .s_axil_wdata(wdata),
    .s_axil_wstrb(4'hF),
    .s_axil_wvalid(wvalid),
    .s_axil_wready(wready),
    .s_axil_bresp(bresp),
    .s_axil_bvalid(bvalid),
    .s_axil_bready(bready),
    .s_axil_araddr(araddr),
    .s_axil_arprot(3'd0),
    .s_axil_arvalid(arvalid),
    .s_axil_arready(arready),
    .s_axil_rdata(rdata),
    .s_axil_rresp(rresp),
    .s_axil_rvalid(rvalid),
    .s_axil_rready(rready),
    .irq(irq),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  int errors = 0;
  longint cycle = 0;
  logic running = 1'b0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // Unit gates and their enable terms
  // The clock divider's gate is left out, because its enable toggles in
  // every cycle by design and never stops.
  localparam int UNITS = 9 + LANES;
  localparam int LOADER = 0;

  logic [UNITS-1:0] unit_enable;
  logic [UNITS-1:0] unit_clock;
  string unit_name [UNITS];

  assign unit_enable[0] = dut.u_loader.unit_active;
  assign unit_clock[0] = dut.u_loader.gated_clk;
  assign unit_enable[1] = dut.u_tile_store.unit_active;
  assign unit_clock[1] = dut.u_tile_store.gated_clk;
  assign unit_enable[2] = dut.u_sequencer.unit_active;
  assign unit_clock[2] = dut.u_sequencer.gated_clk;
  assign unit_enable[3] = dut.u_row_surface.clock_enable;
  assign unit_clock[3] = dut.u_row_surface.unit_clk;
  assign unit_enable[4] = dut.u_reduce.clock_enable;
  assign unit_clock[4] = dut.u_reduce.unit_clk;
  assign unit_enable[5] = dut.u_solver.clock_enable;
  assign unit_clock[5] = dut.u_solver.unit_clk;
  assign unit_enable[6] = dut.u_labeler.clock_enable;
  assign unit_clock[6] = dut.u_labeler.gated_clk;
  assign unit_enable[7] = dut.u_output.clock_enable;
  assign unit_clock[7] = dut.u_output.gated_clk;
  assign unit_enable[8] = dut.u_regs.core_active;
  assign unit_clock[8] = dut.u_regs.core_gated_clk;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_gate
    assign unit_enable[9 + lane] = dut.g_lane[lane].u_lane.clock_enable;
    assign unit_clock[9 + lane] = dut.g_lane[lane].u_lane.lane_clk;
  end

  initial begin
    unit_name[0] = "u_loader";
    unit_name[1] = "u_tile_store";
    unit_name[2] = "u_sequencer";
    unit_name[3] = "u_row_surface";
    unit_name[4] = "u_reduce";
    unit_name[5] = "u_solver";
    unit_name[6] = "u_labeler";
    unit_name[7] = "u_output";
    unit_name[8] = "u_regs";
    for (int lane = 0; lane < LANES; lane++) begin
      unit_name[9 + lane] = $sformatf("g_lane[%0d].u_lane", lane);
    end
  end

  // Edges against the enable term
  // The gate's latch holds the enable of the end of the low phase, so the
  // term is sampled at the rising edge of core_clk and compared at the
  // falling edge with the gated edges counted in between.
  logic [UNITS-1:0] window_units = '0;
  int idle_cycles [UNITS];
  int active_edges [UNITS];
  int idle_edges [UNITS];
  int window_edges [UNITS];

  for (genvar unit = 0; unit < UNITS; unit++) begin : g_check
    logic enable_sampled = 1'b1;
    int edges = 0;

    initial begin
      idle_cycles[unit] = 0;
      active_edges[unit] = 0;
      idle_edges[unit] = 0;
      window_edges[unit] = 0;
    end

    always @(posedge core_clk) begin
      enable_sampled <= unit_enable[unit];
    end

    always @(posedge unit_clock[unit]) begin
      edges++;
      if (window_units[unit]) begin
        window_edges[unit]++;
      end
    end

    always @(negedge core_clk) begin
      if (!test_mode && !scan_en) begin
        if (enable_sampled) begin
          active_edges[unit] += edges;
        end else begin
          idle_cycles[unit]++;
          if (edges != 0) begin
            if (idle_edges[unit] < 5) begin
              $display("FAIL %s: gated edge at cycle %0d with its enable term low", unit_name[unit], cycle);
            end
            idle_edges[unit]++;
          end
        end
      end
      edges = 0;
    end
  end

  // Idle windows
  // Each window starts SETTLE cycles after the traffic that it follows, which
  // is longer than any unit takes to drain.
  task automatic idle_window(string name, logic [UNITS-1:0] units);
    int quiet;
    repeat (SETTLE) @(negedge core_clk);
    for (int unit = 0; unit < UNITS; unit++) begin
      window_edges[unit] = 0;
    end
    window_units = units;
    repeat (WINDOW) @(negedge core_clk);
    window_units = '0;
    quiet = 0;
    for (int unit = 0; unit < UNITS; unit++) begin
      if (!units[unit]) begin
        continue;
      end
      if (window_edges[unit] != 0) begin
        $display("FAIL window %s: %s had %0d gated edges in %0d idle cycles", name, unit_name[unit], window_edges[unit],
                 WINDOW);
        errors++;
      end else begin
        quiet++;
      end
    end
    $display("window %s: %0d of %0d units without a gated edge in %0d cycles", name, quiet, $countones(units), WINDOW);
  endtask

  // Control port on the falling edge of its clock
  logic aw_seen = 1'b0;
  logic w_seen = 1'b0;
  logic b_seen = 1'b0;
  logic ar_seen = 1'b0;
  logic r_seen = 1'b0;
  logic [31:0] r_data;

  always @(posedge axi_clk) begin
    aw_seen <= awvalid && awready;
    w_seen <= wvalid && wready;
    b_seen <= bvalid && bready;
    ar_seen <= arvalid && arready;
    r_seen <= rvalid && rready;
    if (rvalid && rready) begin
      r_data <= rdata;
    end
  end

  task automatic write_register(logic [11:0] address, logic [31:0] data);
    awaddr = address;
    wdata = data;
    awvalid = 1'b1;
    wvalid = 1'b1;
    bready = 1'b1;
    while (awvalid || wvalid || !b_seen) begin
      @(negedge axi_clk);
      if (aw_seen) begin
        awvalid = 1'b0;
      end
      if (w_seen) begin
        wvalid = 1'b0;
      end
    end
    bready = 1'b0;
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data);
    araddr = address;
    arvalid = 1'b1;
    rready = 1'b1;
    while (arvalid || !r_seen) begin
      @(negedge axi_clk);
      if (ar_seen) begin
        arvalid = 1'b0;
      end
    end
    rready = 1'b0;
    data = r_data;
  endtask

  // Input stream with a gap after beat GAP_BEAT
  logic transfer_seen = 1'b0;

  always @(posedge core_clk) begin
    transfer_seen <= s_axis_tvalid && s_axis_tready;
  end

  task automatic send_tile(string gap_name, logic [UNITS-1:0] gap_units);
    s_axis_tdata = {4{HEIGHT}};
    s_axis_tvalid = 1'b1;
    for (int beat = 0; beat < 1024; beat++) begin
      s_axis_tlast = beat == 1023;
      do begin
        @(negedge core_clk);
      end while (!transfer_seen);
      if (beat == GAP_BEAT) begin
        s_axis_tvalid = 1'b0;
        idle_window(gap_name, gap_units);
        s_axis_tvalid = 1'b1;
      end
    end
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
  endtask

  // Output stream
  int beats = 0;
  int tile_out = 0;
  int label_beats [TILES];
  int trailer_beats [TILES];

  always @(posedge core_clk) begin
    if (running && m_axis_tvalid && m_axis_tready && tile_out < TILES) begin
      beats <= beats + 1;
      if (!m_axis_tuser) begin
        label_beats[tile_out] <= label_beats[tile_out] + 1;
      end else begin
        trailer_beats[tile_out] <= trailer_beats[tile_out] + 1;
      end
      if (m_axis_tlast) begin
        beats <= 0;
        tile_out <= tile_out + 1;
      end
    end
  end

  initial begin
    logic [31:0] data;
    logic [UNITS-1:0] every_unit;
    logic [UNITS-1:0] loader_only;
    every_unit = '1;
    loader_only = '0;
    loader_only[LOADER] = 1'b1;
    for (int tile = 0; tile < TILES; tile++) begin
      label_beats[tile] = 0;
      trailer_beats[tile] = 0;
    end

    repeat (10) @(negedge core_clk);
    core_rst_n = 1'b1;
    s_axil_aresetn = 1'b1;
    running = 1'b1;
    repeat (4) @(negedge axi_clk);
    write_register(12'h004, 32'h1);
    idle_window("before the first tile", every_unit);

    // Nothing runs behind the loader until the first tile is in
    send_tile("gap in the first tile", every_unit);
    send_tile("gap in the second tile", loader_only);
    wait (tile_out == 2);
    idle_window("between tiles", every_unit);
    send_tile("gap in the third tile", loader_only);
    wait (tile_out == TILES);
    idle_window("after the last tile", every_unit);

    for (int tile = 0; tile < TILES; tile++) begin
      if (label_beats[tile] != 512 || trailer_beats[tile] != 33) begin
        $display("FAIL tile %0d: %0d label beats and %0d trailer beats, expected 512 and 33", tile, label_beats[tile],
                 trailer_beats[tile]);
        errors++;
      end
    end
    read_register(12'h028, data);
    if (data != TILES) begin
      $display("FAIL TILES_DONE reads %0d", data);
      errors++;
    end

    // Every unit must have run and idled, or the checks above prove nothing
    for (int unit = 0; unit < UNITS; unit++) begin
      $display("gated %s: %0d edges while enabled, %0d idle cycles, %0d edges while idle", unit_name[unit],
               active_edges[unit], idle_cycles[unit], idle_edges[unit]);
      if (idle_edges[unit] != 0) begin
        errors++;
      end
      if (active_edges[unit] == 0 || idle_cycles[unit] < WINDOW) begin
        $display("FAIL %s: too little activity or idle time for the check", unit_name[unit]);
        errors++;
      end
    end

    if (errors == 0) begin
      $display("TEST PASS tb_unit_gates");
    end else begin
      $display("TEST FAIL tb_unit_gates, %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #1ms;
    $error("watchdog at cycle %0d, %0d tiles out", cycle, tile_out);
    $finish;
  end

endmodule

// Register file: reset values, access, strobes, W1C, collisions and resets
module tb_axil_regs;

  import sdd_pkg::*;

  logic core_clk = 1'b0;
  logic axi_clk;
  logic core_rst_n_pin = 1'b0;
  logic axi_rst_n_pin = 1'b0;
  logic core_rst_n;
  logic axi_rst_n;

  logic [11:0] awaddr = '0;
  logic awvalid = 1'b0;
  logic awready;
  logic [31:0] wdata = '0;
  logic [3:0] wstrb = '0;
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

  logic ctrl_enable;
  logic [15:0] tukey_cutoff;
  logic [15:0] depth_weak;
  logic [15:0] depth_strong;
  logic [15:0] height_weak;
  logic [15:0] height_strong;
  logic control_reset_active;

  assign control_reset_active = ~axi_rst_n;

  logic event_tile_done = 1'b0;
  logic event_malformed = 1'b0;
  logic event_label_overflow = 1'b0;
  logic event_fit_fallback = 1'b0;
  logic solve_done = 1'b0;
  logic [8:0] solve_cycles = '0;
  logic busy = 1'b0;

  always #5 core_clk = ~core_clk;

  sdd_clock_divider u_divider (
    .core_clk(core_clk),
    .test_enable(1'b0),
    .axi_clk(axi_clk)
  );

  sdd_reset_sync u_core_sync (
    .clk(core_clk),
    .rst_n_in(core_rst_n_pin),
    .test_mode(1'b0),
    .rst_n_ahead(),
    .rst_n_out(core_rst_n)
  );

  sdd_reset_sync u_axi_sync (
    .clk(axi_clk),
    .rst_n_in(axi_rst_n_pin),
    .test_mode(1'b0),
    .rst_n_ahead(),
    .rst_n_out(axi_rst_n)
  );

  sdd_axil_regs dut (
    .axi_clk(axi_clk),
    .axi_rst_n(axi_rst_n),
    .clk(core_clk),
    .rst_n(core_rst_n),
    .test_enable(1'b0),
    .s_axil_awaddr(awaddr),
    .s_axil_awprot(3'd0),
    .s_axil_awvalid(awvalid),
    .s_axil_awready(awready),
    .s_axil_wdata(wdata),
    .s_axil_wstrb(wstrb),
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
    .ctrl_enable(ctrl_enable),
    .tukey_cutoff(tukey_cutoff),
    .depth_weak(depth_weak),
    .depth_strong(depth_strong),
    .height_weak(height_weak),
    .height_strong(height_strong),
    .event_tile_done(event_tile_done),
    .event_malformed(event_malformed),
    .event_label_overflow(event_label_overflow),
    .event_fit_fallback(event_fit_fallback),
    .solve_done(solve_done),
    .solve_cycles(solve_cycles),
    .busy(busy),
    .core_in_reset(~core_rst_n)
  );

  int errors = 0;

  // Handshakes seen at the last axi_clk edge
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
    if ((bvalid && bresp != 2'b00) || (rvalid && rresp != 2'b00)) begin
      $error("response other than OKAY");
      errors++;
    end
  end

  logic collided = 1'b0;

  always @(posedge core_clk) begin
    if (dut.clear_now && dut.event_arrived[3]) begin
      collided <= 1'b1;
    end
  end

  // Bus tasks, driven on the falling edge of axi_clk
  task automatic start_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
    awaddr = address;
    awvalid = 1'b1;
    wdata = data;
    wstrb = strobe;
    wvalid = 1'b1;
  endtask

  task automatic finish_write();
    int timeout = 0;
    while (awvalid || wvalid || !b_seen) begin
      @(negedge axi_clk);
      if (aw_seen) begin
        awvalid = 1'b0;
      end
      if (w_seen) begin
        wvalid = 1'b0;
      end
      bready = !awvalid && !wvalid;
      if (++timeout > 50) begin
        $error("write to %h not answered", awaddr);
        errors++;
        break;
      end
    end
    bready = 1'b0;
  endtask

  task automatic start_read(logic [11:0] address);
    araddr = address;
    arvalid = 1'b1;
  endtask

  task automatic finish_read(output logic [31:0] data);
    int timeout = 0;
    while (arvalid || !r_seen) begin
      @(negedge axi_clk);
      if (ar_seen) begin
        arvalid = 1'b0;
        rready = 1'b1;
      end
      if (++timeout > 50) begin
        $error("read of %h not answered", araddr);
        errors++;
        break;
      end
    end
    rready = 1'b0;
    data = r_data;
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
    start_write(address, data, strobe);
    finish_write();
  endtask

  task automatic check_register(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    start_read(address);
    finish_read(data);
    if (data !== expected) begin
      $error("%s: %h reads %h, expected %h", what, address, data, expected);
      errors++;
    end
  endtask

  task automatic core_pulse(ref logic signal);
    @(negedge core_clk);
    signal = 1'b1;
    @(negedge core_clk);
    signal = 1'b0;
  endtask

  task automatic check_defaults(string what);
    check_register(12'h000, {16'h5344, 8'h01, 8'(LANES)}, {what, " ID"});
    check_register(12'h004, 32'h0, {what, " CTRL"});
    check_register(12'h010, 32'h0, {what, " IRQ_ENABLE"});
    check_register(12'h014, 32'h0100, {what, " TUKEY_CUTOFF"});
    check_register(12'h018, 32'h0040, {what, " DEPTH_WEAK"});
    check_register(12'h01C, 32'h0100, {what, " DEPTH_STRONG"});
    check_register(12'h020, 32'h0040, {what, " HEIGHT_WEAK"});
    check_register(12'h024, 32'h0100, {what, " HEIGHT_STRONG"});
  endtask

  initial begin
    logic [31:0] data;

    repeat (8) @(negedge core_clk);
    core_rst_n_pin = 1'b1;
    axi_rst_n_pin = 1'b1;
    repeat (4) @(negedge axi_clk);

    // Reset values
    check_defaults("after reset");
    check_register(12'h008, 32'h0, "STATUS");
    check_register(12'h00C, 32'h0, "EVENTS");
    check_register(12'h028, 32'h0, "TILES_DONE");
    check_register(12'h02C, 32'h0, "TILES_DROPPED");
    check_register(12'h030, 32'h0, "SOLVE_CYCLES_MAX");
    check_register(12'h034, 32'h0, "unmapped");
    check_register(12'hFFC, 32'h0, "unmapped");

    // Read and write
    write_register(12'h004, 32'hFFFF_FFFF);
    write_register(12'h010, 32'h0000_000A);
    write_register(12'h014, 32'h1234_ABCD);
    write_register(12'h018, 32'h0000_0011);
    write_register(12'h01C, 32'h0000_0022);
    write_register(12'h020, 32'h0000_0033);
    write_register(12'h024, 32'h0000_0044);
    check_register(12'h004, 32'h1, "CTRL");
    check_register(12'h010, 32'hA, "IRQ_ENABLE");
    check_register(12'h014, 32'hABCD, "TUKEY_CUTOFF");
    if (!ctrl_enable || tukey_cutoff != 16'hABCD || depth_weak != 16'h11 || depth_strong != 16'h22 || height_weak != 16'h33 || height_strong != 16'h44) begin
      $error("register outputs do not follow the writes");
      errors++;
    end

    // Byte strobes
    write_register(12'h014, 32'h0000_5566, 4'b0010);
    check_register(12'h014, 32'h55CD, "TUKEY_CUTOFF upper byte");
    write_register(12'h014, 32'h0000_7788, 4'b0001);
    check_register(12'h014, 32'h5588, "TUKEY_CUTOFF lower byte");
    write_register(12'h004, 32'h0, 4'b0000);
    check_register(12'h004, 32'h1, "CTRL without strobes");

    // Read-only and unmapped writes
    write_register(12'h000, 32'h0);
    write_register(12'h028, 32'h55);
    write_register(12'h040, 32'h55);
    check_register(12'h000, {16'h5344, 8'h01, 8'(LANES)}, "ID after a write");
    check_register(12'h028, 32'h0, "TILES_DONE after a write");

    // Events on both core_clk phases of an axi_clk cycle
    @(negedge axi_clk);
    core_pulse(event_tile_done);
    core_pulse(event_tile_done);
    core_pulse(event_malformed);
    @(negedge axi_clk);
    check_register(12'h028, 32'd2, "TILES_DONE");
    check_register(12'h02C, 32'd1, "TILES_DROPPED");
    check_register(12'h00C, 32'h3, "EVENTS");

    // Interrupt follows EVENTS and IRQ_ENABLE
    repeat (2) @(negedge axi_clk);
    if (!irq) begin
      $error("irq low with MALFORMED set and enabled");
      errors++;
    end
    write_register(12'h010, 32'h1);
    repeat (2) @(negedge axi_clk);
    if (!irq) begin
      $error("irq low with TILE_DONE set and enabled");
      errors++;
    end
    write_register(12'h00C, 32'h0);
    check_register(12'h00C, 32'h3, "EVENTS after writing 0");
    write_register(12'h00C, 32'h1);
    check_register(12'h00C, 32'h2, "EVENTS after clearing TILE_DONE");
    repeat (2) @(negedge axi_clk);
    if (irq) begin
      $error("irq high after its event was cleared");
      errors++;
    end

    // The clear acts once: an event in the next core cycles stays
    fork
      write_register(12'h00C, 32'hF);
      begin
        @(negedge core_clk iff (dut.clear_command && dut.clear_seen));
        event_label_overflow = 1'b1;
        @(negedge core_clk);
        event_label_overflow = 1'b0;
      end
    join
    check_register(12'h00C, 32'h4, "EVENTS after an event just behind a clear");

    // An event in the clearing cycle stays set. The event is raised in the
    // core cycle that ends on the axi_clk edge taking the clear command, so
    // that its registered copy meets the clear.
    collided = 1'b0;
    fork
      write_register(12'h00C, 32'hF);
      begin
        @(negedge core_clk iff (dut.write_commit && u_divider.phase));
        event_fit_fallback = 1'b1;
        @(negedge core_clk);
        event_fit_fallback = 1'b0;
      end
    join
    check_register(12'h00C, 32'h8, "EVENTS after an event in the clearing cycle");
    if (!collided) begin
      $error("the event did not meet the clear");
      errors++;
    end

    // Solve maximum
    solve_cycles = 9'd100;
    core_pulse(solve_done);
    solve_cycles = 9'd50;
    core_pulse(solve_done);
    solve_cycles = 9'd211;
    core_pulse(solve_done);
    solve_cycles = 9'd0;
    repeat (2) @(negedge axi_clk);
    check_register(12'h030, 32'd211, "SOLVE_CYCLES_MAX");

    // Read and write in the same cycle: the read returns the old value
    start_read(12'h018);
    start_write(12'h018, 32'h0000_0777, 4'hF);
    fork
      finish_read(data);
      finish_write();
    join
    if (data != 32'h11) begin
      $error("read beside a write returned %h", data);
      errors++;
    end
    check_register(12'h018, 32'h777, "DEPTH_WEAK after the collision");

    // Address ahead of data
    awaddr = 12'h020;
    awvalid = 1'b1;
    @(negedge axi_clk iff aw_seen);
    awvalid = 1'b0;
    repeat (3) @(negedge axi_clk);
    wdata = 32'h99;
    wstrb = 4'hF;
    wvalid = 1'b1;
    finish_write();
    check_register(12'h020, 32'h99, "HEIGHT_WEAK, data after address");

    // STATUS.BUSY
    busy = 1'b1;
    check_register(12'h008, 32'h2, "STATUS with busy");
    busy = 1'b0;

    // Control reset alone
    @(negedge axi_clk);
    axi_rst_n_pin = 1'b0;
    repeat (2) @(negedge axi_clk);
    repeat (4) begin
      @(negedge axi_clk);
      if (awready || wready || arready || bvalid || rvalid || !control_reset_active) begin
        $error("slave not held in the control reset");
        errors++;
      end
    end
    axi_rst_n_pin = 1'b1;
    // First cycle after the synchronized release
    @(negedge axi_clk iff axi_rst_n);
    check_defaults("after the control reset");
    check_register(12'h00C, 32'h8, "EVENTS kept through the control reset");
    check_register(12'h028, 32'd2, "TILES_DONE kept through the control reset");
    if (control_reset_active) begin
      $error("control_reset_active stays high");
      errors++;
    end

    // Core reset alone, the control port keeps working
    write_register(12'h004, 32'h1);
    @(negedge core_clk);
    core_rst_n_pin = 1'b0;
    repeat (3) @(negedge core_clk);
    check_register(12'h008, 32'h1, "STATUS.CORE_RESET");
    check_register(12'h00C, 32'h0, "EVENTS in the core reset");
    write_register(12'h018, 32'h0000_0123);
    check_register(12'h018, 32'h123, "DEPTH_WEAK written in the core reset");
    core_rst_n_pin = 1'b1;
    @(negedge core_clk iff core_rst_n);
    core_pulse(event_tile_done);
    check_register(12'h008, 32'h0, "STATUS after the core reset");
    check_register(12'h028, 32'd1, "TILES_DONE after the core reset");
    check_register(12'h02C, 32'd0, "TILES_DROPPED after the core reset");
    check_register(12'h030, 32'd0, "SOLVE_CYCLES_MAX after the core reset");
    check_register(12'h004, 32'h1, "CTRL kept through the core reset");

    if (errors == 0) begin
      $display("TEST PASS tb_axil_regs");
    end else begin
      $display("TEST FAIL tb_axil_regs, %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #1ms;
    $error("watchdog");
    $finish;
  end

endmodule

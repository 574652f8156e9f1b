// Block, clocks, control port and west source shared by the port tests

  localparam logic [15:0] HEIGHT = 16'd1000;
  localparam logic [11:0] ADDRESS_CTRL = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_EVENTS = 12'h00C;
  localparam logic [11:0] ADDRESS_TILES_DONE = 12'h028;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic s_axil_aresetn = 1'b0;
  logic axi_clk;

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
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  // Core edge count
  // A process woken by a core edge reads the count of the edges before it,
  // and one woken by a falling edge reads the count including the edge
  // just past.
  longint cycle = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // Every test here ends well inside this many core cycles
  always @(posedge core_clk) begin
    if (cycle == 400000) begin
      $display("NOT RUN: watchdog at cycle %0d", cycle);
      $finish;
    end
  end

  int failures = 0;

  task automatic fail(string text);
    failures++;
    $display("FAIL %s", text);
  endtask

  // Control port, driven on the falling edge of its clock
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

  // Both resets for 8 control cycles, then CTRL.ENABLE set. The control
  // reset pin changes just after a rising edge of s_axil_aclk, and the
  // source lets go of a beat only inside the core reset.
  task automatic restart_block();
    logic [31:0] status;
    @(negedge axi_clk);
    core_rst_n = 1'b0;
    s_axil_aresetn = 1'b0;
    repeat (4) @(negedge axi_clk);
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    repeat (4) @(negedge axi_clk);
    core_rst_n = 1'b1;
    s_axil_aresetn = 1'b1;
    repeat (4) @(negedge axi_clk);
    read_register(ADDRESS_STATUS, status);
    if (status[0] !== 1'b0) begin
      $display("NOT RUN: STATUS reads %h after the resets", status);
      $finish;
    end
    write_register(ADDRESS_CTRL, 32'h1);
  endtask

  // West source of flat tiles, changing on the falling edge of core_clk
  logic transfer_seen = 1'b0;

  always @(posedge core_clk) begin
    transfer_seen <= s_axis_tvalid && s_axis_tready;
  end

  task automatic send_beats(int first, int count);
    s_axis_tdata = {4{HEIGHT}};
    s_axis_tvalid = 1'b1;
    for (int beat = first; beat < first + count; beat++) begin
      s_axis_tlast = beat == 1023;
      do begin
        @(negedge core_clk);
      end while (!transfer_seen);
    end
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
  endtask

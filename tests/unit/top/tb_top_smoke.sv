// Smoke test of the whole block: flat tiles in, label beats and trailer out,
// with the output offset and the tile interval printed
module tb_top_smoke;

  localparam int TILES = 3;
  localparam logic [15:0] HEIGHT = 16'd1000;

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

  int errors = 0;
  longint cycle = 0;
  logic running = 1'b0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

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

  // Input stream
  longint last_accepted [TILES];
  int tiles_sent = 0;
  logic transfer_seen = 1'b0;

  always @(posedge core_clk) begin
    transfer_seen <= s_axis_tvalid && s_axis_tready;
    if (running && s_axis_tvalid && s_axis_tready && s_axis_tlast) begin
      last_accepted[tiles_sent] <= cycle;
      tiles_sent <= tiles_sent + 1;
    end
  end

  task automatic send_tile();
    s_axis_tdata = {4{HEIGHT}};
    s_axis_tvalid = 1'b1;
    for (int beat = 0; beat < 1024; beat++) begin
      s_axis_tlast = beat == 1023;
      do begin
        @(negedge core_clk);
      end while (!transfer_seen);
    end
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
  endtask

  // Output stream
  int beats = 0;
  int tile_out = 0;
  longint first_output [TILES];
  int label_beats [TILES];
  int trailer_beats [TILES];

  always @(posedge core_clk) begin
    if (running && m_axis_tvalid && beats == 0 && tile_out < TILES) begin
      if (first_output[tile_out] == 0) begin
        first_output[tile_out] <= cycle;
      end
    end
    if (running && m_axis_tvalid && m_axis_tready && tile_out < TILES) begin
      beats <= beats + 1;
      if (!m_axis_tuser) begin
        label_beats[tile_out] <= label_beats[tile_out] + 1;
        if (m_axis_tdata != 64'd0) begin
          $error("tile %0d label beat %0d is %h on a flat tile", tile_out, beats, m_axis_tdata);
          errors++;
        end
      end else begin
        trailer_beats[tile_out] <= trailer_beats[tile_out] + 1;
        if (m_axis_tlast) begin
          if (m_axis_tdata[7:0] != 8'd0 || m_axis_tdata[31:16] != 16'(tile_out)) begin
            $error("tile %0d summary beat %h", tile_out, m_axis_tdata);
            errors++;
          end
        end else if (m_axis_tdata != 64'd0) begin
          $error("tile %0d trailer beat %0d is %h on a flat tile", tile_out, beats, m_axis_tdata);
          errors++;
        end
      end
      if (m_axis_tlast) begin
        beats <= 0;
        tile_out <= tile_out + 1;
      end
    end
  end

  initial begin
    logic [31:0] data;
    for (int tile = 0; tile < TILES; tile++) begin
      first_output[tile] = 0;
      label_beats[tile] = 0;
      trailer_beats[tile] = 0;
    end

    repeat (10) @(negedge core_clk);
    core_rst_n = 1'b1;
    s_axil_aresetn = 1'b1;
    running = 1'b1;
    repeat (4) @(negedge axi_clk);
    read_register(12'h000, data);
    $display("ID %h", data);
    write_register(12'h004, 32'h1);
    @(negedge core_clk);

    for (int tile = 0; tile < TILES; tile++) begin
      send_tile();
    end
    wait (tile_out == TILES);
    repeat (20) @(negedge axi_clk);

    for (int tile = 0; tile < TILES; tile++) begin
      $display("tile %0d: %0d label beats, %0d trailer beats, offset %0d cycles", tile, label_beats[tile], trailer_beats[tile],
               first_output[tile] - last_accepted[tile]);
      if (label_beats[tile] != 512 || trailer_beats[tile] != 33) begin
        $error("tile %0d: expected 512 label beats and 33 trailer beats", tile);
        errors++;
      end
      if (first_output[tile] - last_accepted[tile] != first_output[0] - last_accepted[0]) begin
        $error("tile %0d: the offset moved", tile);
        errors++;
      end
    end
    for (int tile = 1; tile < TILES; tile++) begin
      $display("interval between tiles %0d and %0d: %0d cycles", tile - 1, tile, last_accepted[tile] - last_accepted[tile - 1]);
    end

    read_register(12'h028, data);
    if (data != TILES) begin
      $error("TILES_DONE reads %0d", data);
      errors++;
    end
    read_register(12'h00C, data);
    if (data[0] != 1'b1) begin
      $error("EVENTS reads %h", data);
      errors++;
    end
    read_register(12'h030, data);
    $display("SOLVE_CYCLES_MAX %0d", data);

    if (errors == 0) begin
      $display("TEST PASS tb_top_smoke");
    end else begin
      $display("TEST FAIL tb_top_smoke, %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #1ms;
    $error("watchdog at cycle %0d, %0d tiles out", cycle, tile_out);
    $finish;
  end

endmodule

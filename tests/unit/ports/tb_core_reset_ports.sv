// Stream ports through a core reset alone, asserted while a tile loads and a
// trailer beat is presented at the east port
module tb_core_reset_ports;

  `include "block.svh"

  localparam int RESET_CYCLES = 4;

  // Flat tiles back to back while the source is on
  logic source_on = 1'b0;
  int source_beat = 0;

  always @(negedge core_clk) begin
    if (transfer_seen) begin
      source_beat = (source_beat + 1) % 1024;
    end
    if (source_on) begin
      s_axis_tdata = {4{HEIGHT}};
      s_axis_tvalid = 1'b1;
      s_axis_tlast = source_beat == 1023;
    end
  end

  // Trailer beats taken at the east port
  int trailer_taken = 0;

  always @(posedge core_clk) begin
    if (m_axis_tvalid && m_axis_tready && m_axis_tuser) begin
      trailer_taken++;
    end
  end

  // Ports on each edge of the reset under test
  // fall_edge is the last edge before the pin falls (e0) and release_edge
  // the last edge before it rises (r0). The rule holds the four outputs low
  // at edges e3 to r4, r3 being the synchronized release.
  longint fall_edge = -1;
  longint release_edge = -1;
  int edges_checked = 0;
  string run_name;
  string trace [4];
  string names [4] = '{"s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "m_axis_tuser"};

  always @(posedge core_clk) begin
    automatic longint edge_number = cycle + 1;
    automatic logic [3:0] ports = {s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser};
    if (fall_edge >= 0 && edge_number > fall_edge && (release_edge < 0 || edge_number <= release_edge + 5)) begin
      for (int k = 0; k < 4; k++) begin
        trace[k] = {trace[k], ports[3 - k] === 1'b1 ? "1" : ports[3 - k] === 1'b0 ? "0" : "x"};
      end
      if (edge_number >= fall_edge + 3 && (release_edge < 0 || edge_number <= release_edge + 4)) begin
        edges_checked++;
        for (int k = 0; k < 4; k++) begin
          if (ports[3 - k] !== 1'b0) begin
            fail($sformatf("%s: %s is %b at edge e%0d", run_name, names[k], ports[3 - k], edge_number - fall_edge));
          end
        end
      end
    end
  end

  task automatic reset_run(int taken_before, logic sink_stalls, int delay);
    int waited = 0;
    restart_block();
    trailer_taken = 0;
    source_beat = 0;
    source_on = 1'b1;
    m_axis_tready = 1'b1;

    // Mid-trailer, with the west port taking beats
    while (trailer_taken < taken_before) begin
      @(negedge core_clk);
      waited++;
      if (waited > 20000) begin
        $display("NOT RUN: no trailer at the east port");
        $finish;
      end
    end
    repeat (delay) @(negedge core_clk);
    if (sink_stalls) begin
      while (!m_axis_tvalid) begin
        @(negedge core_clk);
      end
      m_axis_tready = 1'b0;
      @(negedge core_clk);
    end
    if (!(s_axis_tvalid && s_axis_tready)) begin
      $display("NOT RUN: the west port takes no beats %0d cycles after trailer beat %0d", delay, taken_before);
      $finish;
    end

    if (sink_stalls) begin
      run_name = $sformatf("stalled sink, trailer beat %0d held", taken_before + 1);
    end else begin
      run_name = $sformatf("ready sink, %2d cycles after trailer beat %0d", delay, taken_before);
    end

    // Reset pin at its minimum length
    for (int k = 0; k < 4; k++) begin
      trace[k] = "";
    end
    edges_checked = 0;
    release_edge = -1;
    core_rst_n = 1'b0;
    fall_edge = cycle;
    repeat (RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
    release_edge = cycle;
    repeat (6) @(negedge core_clk);

    $display("%s: tready %s  tvalid %s  tlast %s  tuser %s", run_name, trace[0], trace[1], trace[2], trace[3]);
    if (edges_checked != RESET_CYCLES + 2) begin
      fail($sformatf("%s: %0d edges checked", run_name, edges_checked));
    end
    fall_edge = -1;
    source_on = 1'b0;
  endtask

  initial begin
    $display("core_rst_n low for %0d cycles, ports at edges e1 to r5, all four low from e3 to r4 by the rule", RESET_CYCLES);

    // Trailer beats are many cycles apart, so the ready sink's runs step
    // the reset over 32 cycles of the trailer
    for (int delay = 0; delay < 32; delay++) begin
      reset_run(8, 1'b0, delay);
    end
    reset_run(8, 1'b1, 0);
    reset_run(32, 1'b1, 0);
    if (failures == 0) begin
      $display("TEST PASS tb_core_reset_ports");
    end else begin
      $display("TEST FAIL tb_core_reset_ports, %0d failures", failures);
    end
    $finish;
  end

endmodule

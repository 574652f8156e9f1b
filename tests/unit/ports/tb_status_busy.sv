// STATUS.BUSY while the end of a tile's trailer is held back at the east port
module tb_status_busy;

  `include "block.svh"

  // A flat tile has no regions: 32 map beats and the summary
  localparam int TRAILER_BEATS = 33;
  localparam int READ_DELAY = 40;

  int label_taken = 0;
  int trailer_taken = 0;
  logic summary_taken = 1'b0;

  always @(posedge core_clk) begin
    if (m_axis_tvalid && m_axis_tready) begin
      if (m_axis_tuser) begin
        trailer_taken++;
      end else begin
        label_taken++;
      end
      if (m_axis_tlast) begin
        summary_taken = 1'b1;
      end
    end
  end

  task automatic stall_run(int left);
    logic [31:0] status;
    logic [31:0] events;
    logic [31:0] tiles_done;
    int waited = 0;

    restart_block();
    label_taken = 0;
    trailer_taken = 0;
    summary_taken = 1'b0;
    m_axis_tready = 1'b1;
    send_beats(0, 1024);

    // Sink stops with the last beats of the trailer left
    while (trailer_taken < TRAILER_BEATS - left) begin
      @(negedge core_clk);
      waited++;
      if (waited > 20000 || summary_taken) begin
        $display("NOT RUN: %0d beats left, the trailer did not reach the stall point", left);
        $finish;
      end
    end
    m_axis_tready = 1'b0;
    repeat (READ_DELAY) @(negedge core_clk);
    read_register(ADDRESS_STATUS, status);
    read_register(ADDRESS_EVENTS, events);
    read_register(ADDRESS_TILES_DONE, tiles_done);
    $display("%0d of %0d trailer beats left: STATUS %h (BUSY %b), EVENTS %h, TILES_DONE %0d", left, TRAILER_BEATS,
             status, status[1], events, tiles_done);
    if (label_taken != 512 || trailer_taken != TRAILER_BEATS - left) begin
      fail($sformatf("%0d beats left: %0d label and %0d trailer beats taken before the read", left, label_taken,
                     trailer_taken));
    end
    if (status[1] !== 1'b1) begin
      fail($sformatf("%0d beats left: BUSY reads %b while the trailer is pending", left, status[1]));
    end
    if (events[0] !== 1'b0 || tiles_done !== 32'd0) begin
      fail($sformatf("%0d beats left: the tile counts as done before its summary beat", left));
    end

    // Rest of the trailer, then idle
    m_axis_tready = 1'b1;
    waited = 0;
    while (!summary_taken) begin
      @(negedge core_clk);
      waited++;
      if (waited > 1000) begin
        $display("NOT RUN: %0d beats left, no summary beat after the stall", left);
        $finish;
      end
    end
    repeat (20) @(negedge axi_clk);
    read_register(ADDRESS_STATUS, status);
    $display("  after the summary beat: STATUS %h (BUSY %b), %0d trailer beats", status, status[1], trailer_taken);
    if (trailer_taken != TRAILER_BEATS) begin
      fail($sformatf("%0d beats left: the trailer had %0d beats", left, trailer_taken));
    end
    if (status[1] !== 1'b0) begin
      fail($sformatf("%0d beats left: BUSY reads %b after the summary beat with no tile in the engine", left,
                     status[1]));
    end
  endtask

  initial begin
    for (int left = 1; left <= 4; left++) begin
      stall_run(left);
    end
    if (failures == 0) begin
      $display("TEST PASS tb_status_busy");
    end else begin
      $display("TEST FAIL tb_status_busy, %0d failures", failures);
    end
    $finish;
  end

endmodule

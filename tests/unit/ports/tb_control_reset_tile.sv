// A tile's last beat offered around a control reset alone, one run for each
// core cycle from A0 + 1 on, A0 being the s_axil_aclk edge before the pin falls
module tb_control_reset_tile;

  `include "block.svh"

  localparam int LAST_OFFSET = 16;
  localparam int RESET_CONTROL_CYCLES = 4;

  // Control edges in core edges after A0. The core sees the reset after A2,
  // and the pin rises after A4, so the synchronized release is at A7.
  localparam int A2 = 4;
  localparam int A7 = 2 * (RESET_CONTROL_CYCLES + 3);
  localparam int OBSERVED = A7 + 6;

  longint reference = -1;
  longint accepted = -1;

  always @(posedge core_clk) begin
    if (reference >= 0 && accepted < 0 && s_axis_tvalid && s_axis_tready && s_axis_tlast) begin
      accepted = cycle + 1 - reference;
    end
  end

  function automatic string edge_name(longint offset);
    if (offset <= A2) begin
      return $sformatf("A0 + %0d", offset);
    end
    return $sformatf("A2 + %0d", offset - A2);
  endfunction

  task automatic offset_run(int offset);
    restart_block();
    send_beats(0, 1023);
    repeat (8) @(negedge core_clk);

    // Pin falls just after A0
    @(negedge axi_clk);
    accepted = -1;
    reference = cycle;
    s_axil_aresetn = 1'b0;
    fork
      begin
        repeat (2 * RESET_CONTROL_CYCLES) @(negedge core_clk);
        s_axil_aresetn = 1'b1;
      end
      begin
        repeat (offset - 1) @(negedge core_clk);
        s_axis_tdata = {4{HEIGHT}};
        s_axis_tlast = 1'b1;
        s_axis_tvalid = 1'b1;
        while (cycle < reference + OBSERVED) begin
          @(negedge core_clk);
          if (transfer_seen) begin
            s_axis_tvalid = 1'b0;
            s_axis_tlast = 1'b0;
          end
        end
      end
    join

    // Taken up to A2 as for any free engine, refused after it
    if (accepted < 0) begin
      $display("last beat offered from %s: refused through A7 + %0d", edge_name(offset), OBSERVED - A7);
    end else begin
      $display("last beat offered from %s: accepted at %s", edge_name(offset), edge_name(accepted));
    end
    if (offset <= A2 && accepted != offset) begin
      fail($sformatf("last beat offered from %s with the engine free was not taken at once", edge_name(offset)));
    end
    if (accepted > A7) begin
      fail($sformatf("last beat accepted at %s, with CTRL.ENABLE back at 0", edge_name(accepted)));
    end else if (accepted > A2) begin
      fail($sformatf("last beat accepted at %s, after the core has seen the control reset", edge_name(accepted)));
    end
    reference = -1;
  endtask

  initial begin
    for (int offset = 1; offset <= LAST_OFFSET; offset++) begin
      offset_run(offset);
    end
    if (failures == 0) begin
      $display("TEST PASS tb_control_reset_tile");
    end else begin
      $display("TEST FAIL tb_control_reset_tile, %0d failures", failures);
    end
    $finish;
  end

endmodule

// Reset synchronizer edges and test bypass, clock divider ratio and test pass
module tb_reset_clock;

  logic core_clk = 1'b0;
  logic axi_clk;
  logic test_enable = 1'b0;
  logic test_mode = 1'b0;
  logic core_rst_n_pin = 1'b0;
  logic axi_rst_n_pin = 1'b0;
  logic core_rst_n;
  logic axi_rst_n;

  always #5 core_clk = ~core_clk;

  sdd_clock_divider u_divider (
    .core_clk(core_clk),
    .test_enable(test_enable),
    .axi_clk(axi_clk)
  );

  sdd_reset_sync u_core_sync (
    .clk(core_clk),
    .rst_n_in(core_rst_n_pin),
    .test_mode(test_mode),
    .rst_n_ahead(),
    .rst_n_out(core_rst_n)
  );

  sdd_reset_sync u_axi_sync (
    .clk(axi_clk),
    .rst_n_in(axi_rst_n_pin),
    .test_mode(test_mode),
    .rst_n_ahead(),
    .rst_n_out(axi_rst_n)
  );

  int errors = 0;
  int core_edges = 0;
  int axi_edges = 0;
  int core_output_changes = 0;
  logic core_rst_n_before = 1'b0;

  always @(posedge core_clk) begin
    core_edges <= core_edges + 1;
  end

  always @(posedge axi_clk) begin
    axi_edges <= axi_edges + 1;
  end

  // The synchronized reset may change only just after a core_clk edge
  always @(core_rst_n) begin
    if (core_edges > 0 && !test_mode && core_clk !== 1'b1) begin
      $error("core reset changed away from a core_clk edge");
      errors++;
    end
  end

  task automatic count_edges(int core_cycles, int expected_axi);
    int core_start;
    int axi_start;
    @(negedge core_clk);
    core_start = core_edges;
    axi_start = axi_edges;
    repeat (core_cycles) @(negedge core_clk);
    if (axi_edges - axi_start != expected_axi) begin
      $error("%0d axi_clk edges in %0d core_clk cycles, expected %0d", axi_edges - axi_start, core_edges - core_start, expected_axi);
      errors++;
    end
  endtask

  // Edges of core_clk from the pin change to the output change
  task automatic core_sync_delay(logic level, int expected);
    int start;
    @(negedge core_clk);
    core_rst_n_pin = level;
    start = core_edges;
    wait (core_rst_n == level);
    if (core_edges - start != expected) begin
      $error("core reset %0b after %0d edges, expected %0d", level, core_edges - start, expected);
      errors++;
    end
  endtask

  task automatic axi_sync_delay(logic level, int expected);
    int start;
    @(negedge axi_clk);
    axi_rst_n_pin = level;
    start = axi_edges;
    wait (axi_rst_n == level);
    if (axi_edges - start != expected) begin
      $error("control reset %0b after %0d axi_clk edges, expected %0d", level, axi_edges - start, expected);
      errors++;
    end
  endtask

  initial begin
    // The divider runs with both resets asserted
    repeat (3) @(negedge core_clk);
    count_edges(20, 10);

    // Release and assertion take three edges of their own clock
    core_sync_delay(1'b1, 3);
    core_sync_delay(1'b0, 3);
    core_sync_delay(1'b1, 3);
    axi_sync_delay(1'b1, 3);
    axi_sync_delay(1'b0, 3);
    axi_sync_delay(1'b1, 3);
    count_edges(20, 10);

    // Test bypass
    @(negedge core_clk);
    test_mode = 1'b1;
    #1;
    core_rst_n_pin = 1'b0;
    axi_rst_n_pin = 1'b0;
    #1;
    if (core_rst_n !== 1'b0 || axi_rst_n !== 1'b0) begin
      $error("test_mode does not bypass the synchronizers");
      errors++;
    end
    core_rst_n_pin = 1'b1;
    axi_rst_n_pin = 1'b1;
    #1;
    if (core_rst_n !== 1'b1 || axi_rst_n !== 1'b1) begin
      $error("test_mode does not bypass the synchronizers");
      errors++;
    end

    // Test enable passes core_clk
    test_enable = 1'b1;
    count_edges(20, 20);
    test_enable = 1'b0;
    test_mode = 1'b0;
    count_edges(20, 10);

    if (errors == 0) begin
      $display("TEST PASS tb_reset_clock");
    end else begin
      $display("TEST FAIL tb_reset_clock, %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #100us;
    $error("watchdog");
    $finish;
  end

endmodule

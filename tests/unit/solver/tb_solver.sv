// Solver unit testbench: passes of row records through a behavioural reducer read port
module tb_solver;
  import sdd_pkg::*;

  localparam int MAX_PASSES = 512;
  localparam int SOLVE_CYCLES = 168;
  localparam int TIMEOUT = 4000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic pass_start = 1'b0;
  logic [1:0] pass = PASS_FIT1;
  logic row_written = 1'b0;
  logic [5:0] row_written_y = '0;
  logic ps_read;
  logic [5:0] ps_read_row;
  logic ps_read_valid = 1'b0;
  logic [RECORD_BITS-1:0] ps_read_record = '0;
  logic [6*COEF_BITS-1:0] coefficients;
  logic solve_done;
  logic fallback;
  logic [8:0] solve_cycles;

  always #5 clk = ~clk;

  sdd_solver u_solver (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(1'b0),
    .pass_start(pass_start),
    .pass(pass),
    .row_written(row_written),
    .row_written_y(row_written_y),
    .ps_read(ps_read),
    .ps_read_row(ps_read_row),
    .ps_read_valid(ps_read_valid),
    .ps_read_record(ps_read_record),
    .coefficients(coefficients),
    .solve_done(solve_done),
    .fallback(fallback),
    .solve_cycles(solve_cycles)
  );

  // Vectors from the reference model: per pass {gap[15:0], spacing[7:0], fallback, pass[1:0]}
  logic [31:0] pass_count [1];
  logic [319:0] records [MAX_PASSES*64];
  logic [31:0] settings [MAX_PASSES];
  logic [63:0] late_reads [MAX_PASSES];
  logic [239:0] expected [MAX_PASSES];

  initial begin
    $readmemh("count.hex", pass_count);
    $readmemh("records.hex", records);
    $readmemh("settings.hex", settings);
    $readmemh("late.hex", late_reads);
    $readmemh("expected.hex", expected);
  end

  int cycle = 0;
  int current = 0;
  int failures = 0;
  int passed = 0;
  int row64_cycle = -1;
  bit pass_checked;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Reducer read port: answers 2 cycles after ps_read, or 3 for a late read
  int pending = 0;
  logic [5:0] pending_row;

  always @(posedge clk) begin
    ps_read_valid <= 1'b0;
    ps_read_record <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
                       $urandom};
    if (pending > 0) begin
      pending <= pending - 1;
      if (pending == 1) begin
        ps_read_valid <= 1'b1;
        ps_read_record <= records[current*64 + int'(pending_row)];
      end
    end
    if (rst_n & ps_read) begin
      if (pending > 0) begin
        $display("FAIL cycle %0d: a read while another is outstanding", cycle);
        failures++;
      end
      pending <= late_reads[current][ps_read_row] ? 2 : 1;
      pending_row <= ps_read_row;
    end
  end

  // Every row_written gets exactly one read of its row in the next cycle
  logic row_written_seen;
  logic [5:0] row_written_seen_y;

  always @(posedge clk) begin
    row_written_seen <= row_written;
    row_written_seen_y <= row_written_y;
    if (rst_n & (ps_read != row_written_seen)) begin
      $display("FAIL cycle %0d: ps_read is %b one cycle after row_written %b", cycle, ps_read, row_written_seen);
      failures++;
    end
    if (rst_n & ps_read & (ps_read_row != row_written_seen_y)) begin
      $display("FAIL cycle %0d: read of row %0d after row_written of row %0d", cycle, ps_read_row,
               row_written_seen_y);
      failures++;
    end
  end

  // Outputs: coefficients change only with solve_done, which comes a fixed time after the 64th row
  logic [6*COEF_BITS-1:0] previous_coefficients = '0;

  always @(posedge clk) begin
    previous_coefficients <= coefficients;
    if (rst_n & ~solve_done & (coefficients != previous_coefficients)) begin
      $display("FAIL cycle %0d: coefficients changed without solve_done", cycle);
      failures++;
    end
    if (rst_n & solve_done) begin
      if (row64_cycle < 0) begin
        $display("FAIL cycle %0d: solve_done without a pass", cycle);
        failures++;
      end else begin
        check_pass();
      end
    end
  end

  task automatic check_pass();
    logic [31:0] setting;
    bit ok;
    setting = settings[current];
    ok = 1'b1;
    if (cycle - row64_cycle != SOLVE_CYCLES) begin
      $display("FAIL pass %0d: solve_done %0d cycles after the 64th row_written, expected %0d", current,
               cycle - row64_cycle, SOLVE_CYCLES);
      ok = 1'b0;
    end
    if (solve_cycles != 9'(SOLVE_CYCLES)) begin
      $display("FAIL pass %0d: solve_cycles %0d, expected %0d", current, solve_cycles, SOLVE_CYCLES);
      ok = 1'b0;
    end
    if (fallback != setting[2]) begin
      $display("FAIL pass %0d: fallback %b, expected %b", current, fallback, setting[2]);
      ok = 1'b0;
    end
    if (coefficients != expected[current]) begin
      $display("FAIL pass %0d: coefficients", current);
      for (int k = 0; k < 6; k++) begin
        $display("  C%0d got %h expected %h", k, coefficients[40*k +: 40], expected[current][40*k +: 40]);
      end
      ok = 1'b0;
    end
    if (ok) begin
      passed++;
    end else begin
      failures++;
    end
    pass_checked = 1'b1;
    row64_cycle = -1;
  endtask

  // Stimulus, driven on the falling edge
  initial begin
    int count;
    int spacing;
    int gap;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    if (coefficients != '0) begin
      $display("FAIL coefficients are not zero after reset");
      failures++;
    end
    count = int'(pass_count[0]);
    for (int index = 0; index < count; index++) begin
      current = index;
      pass_checked = 1'b0;
      gap = int'(settings[index][31:16]);
      spacing = int'(settings[index][15:8]);
      repeat (gap) @(negedge clk);
      pass_start = 1'b1;
      pass = settings[index][1:0];
      @(negedge clk);
      pass_start = 1'b0;
      pass = 2'bxx;
      for (int y = 0; y < 64; y++) begin
        repeat (spacing - 1) @(negedge clk);
        row_written = 1'b1;
        row_written_y = 6'(y);
        if (y == 63) begin
          row64_cycle = cycle;
        end
        @(negedge clk);
        row_written = 1'b0;
        row_written_y = 6'bx;
      end
      for (int wait_cycles = 0; wait_cycles < TIMEOUT && !pass_checked; wait_cycles++) begin
        @(negedge clk);
      end
      if (!pass_checked) begin
        $display("FAIL pass %0d: no solve_done within %0d cycles", index, TIMEOUT);
        failures++;
        row64_cycle = -1;
      end
    end
    repeat (4) @(negedge clk);
    $display("solver: %0d passed, %0d failed", passed, failures);
    if (failures != 0) begin
      $fatal(1, "solver unit test failed");
    end
    $finish;
  end

endmodule

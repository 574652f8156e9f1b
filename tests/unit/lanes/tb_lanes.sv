// Unit testbench of the row surface, the lanes and the moment reducer
`timescale 1ns / 1ps

module tb_lanes;
  import sdd_pkg::*;
  import sdd_lane_pkg::*;

  parameter int JOB_COUNT = 1;

  localparam int JOB_WORDS = 16;
  localparam int ISSUES = 4096 / LANES;
  localparam int D_FIT = 16;
  localparam int CLASS_LATENCY = 3;
  localparam int MOMENT_LATENCY = 7;
  localparam int RESET_CYCLES = 4;
  localparam int DRAIN_LIMIT = 2000;

  // Clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  longint cycle = 0;

  always #3.333 clk = ~clk;

  // Stimulus changes a nanosecond after each edge, as behind a register. The
  // units run on gated clocks, which the simulator may clock after the
  // testbench's own updates at the same edge.
  localparam realtime LAUNCH = 1ns;

  task automatic next_cycle();
    @(posedge clk);
    #(LAUNCH);
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Vectors
  logic [63:0] job_words [JOB_COUNT*JOB_WORDS];
  logic [15:0] heights [JOB_COUNT*4096];
  logic [319:0] records [JOB_COUNT*64];
  logic [23:0] classes [JOB_COUNT*4096];
  logic [3:0] gap_table [JOB_COUNT*1024];
  logic [15:0] read_table [JOB_COUNT*64];

  function automatic logic [63:0] job_word(int job, int index);
    return job_words[JOB_WORDS*job + index];
  endfunction

  function automatic logic [1:0] job_pass(int job);
    return job_word(job, 0)[1:0];
  endfunction

  // Failures by job
  int failures [JOB_COUNT];
  int reported = 0;

  task automatic fail(int job, string text);
    if (job >= 0 && job < JOB_COUNT) begin
      failures[job]++;
    end else begin
      failures[0]++;
    end
    if (reported < 40) begin
      $display("FAIL cycle %0d job %0d: %s", cycle, job, text);
    end
    reported++;
  endtask

  // Design under test
  logic read_valid = 1'b0;
  pixel_tag_t read_tag = '0;
  int read_job = 0;
  logic [6*COEF_BITS-1:0] coefficients = '0;
  logic [15:0] tukey_cutoff = '0;
  logic [26:0] tukey_k = '0;
  logic [15:0] depth_weak = '0;
  logic [15:0] depth_strong = '0;
  logic [15:0] height_weak = '0;
  logic [15:0] height_strong = '0;
  logic ps_read = 1'b0;
  logic [5:0] ps_read_row = '0;

  logic pixel_valid;
  pixel_tag_t pixel_tag;
  int pixel_job;
  logic [A0_BITS-1:0] a0;
  logic [A1_BITS-1:0] a1;
  logic [A2_BITS-1:0] a2;
  logic [LANES-1:0] moment_valid;
  pixel_tag_t moment_tag [LANES];
  logic [LANES*MOMENT_BITS-1:0] moment_terms;
  logic [LANES-1:0] class_valid;
  pixel_tag_t class_tag [LANES];
  logic [21:0] class_bits [LANES];
  logic row_written;
  logic [5:0] row_written_y;
  logic ps_read_valid;
  logic [RECORD_BITS-1:0] ps_read_record;

  sdd_row_surface u_row_surface (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(1'b0),
    .read_valid(read_valid),
    .read_tag(read_tag),
    .coefficients(coefficients),
    .a0(a0),
    .a1(a1),
    .a2(a2)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [15:0] sample;

    assign sample = pixel_valid ? heights[4096*pixel_job + 64*pixel_tag.y + LANES*pixel_tag.group + lane] : '0;

    sdd_lane #(
      .LANE_INDEX(lane)
    ) u_lane (
      .clk(clk),
      .rst_n(rst_n),
      .test_enable(1'b0),
      .pixel_valid(pixel_valid),
      .pixel_tag(pixel_tag),
      .sample(sample),
      .a0(a0),
      .a1(a1),
      .a2(a2),
      .tukey_cutoff(tukey_cutoff),
      .tukey_k(tukey_k),
      .depth_weak(depth_weak),
      .depth_strong(depth_strong),
      .height_weak(height_weak),
      .height_strong(height_strong),
      .moment_valid(moment_valid[lane]),
      .moment_tag(moment_tag[lane]),
      .moment_terms(moment_terms[MOMENT_BITS*lane +: MOMENT_BITS]),
      .class_valid(class_valid[lane]),
      .class_tag(class_tag[lane]),
      .class_bits(class_bits[lane])
    );
  end

  sdd_moment_reduce u_reduce (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(1'b0),
    .moment_valid(moment_valid[0]),
    .moment_tag(moment_tag[0]),
    .moment_terms(moment_terms),
    .row_written(row_written),
    .row_written_y(row_written_y),
    .ps_read(ps_read),
    .ps_read_row(ps_read_row),
    .ps_read_valid(ps_read_valid),
    .ps_read_record(ps_read_record)
  );

  // Tile store stand-in, TB_READ_LATENCY cycles from issue to pixels
  logic [TB_READ_LATENCY:1] store_valid;
  pixel_tag_t store_tag [TB_READ_LATENCY+1];
  int store_job [TB_READ_LATENCY+1];

  assign store_tag[0] = read_tag;
  assign store_job[0] = read_job;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_valid <= '0;
    end else begin
      store_valid <= #(LAUNCH) {store_valid[TB_READ_LATENCY-1:1], read_valid};
    end
  end

  for (genvar stage = 1; stage <= TB_READ_LATENCY; stage++) begin : g_store
    always @(posedge clk) begin
      store_tag[stage] <= #(LAUNCH) store_tag[stage-1];
      store_job[stage] <= #(LAUNCH) store_job[stage-1];
    end
  end

  assign pixel_valid = store_valid[TB_READ_LATENCY];
  assign pixel_tag = store_tag[TB_READ_LATENCY];
  assign pixel_job = store_job[TB_READ_LATENCY];

  // Expected outputs in order
  typedef struct {
    int job;
    pixel_tag_t tag;
    longint cycle;
  } pixel_entry_t;

  typedef struct {
    int job;
    int row;
    longint cycle;
  } row_entry_t;

  pixel_entry_t class_queue [$];
  pixel_entry_t moment_queue [$];
  row_entry_t row_queue [$];
  row_entry_t read_requests [$];
  row_entry_t read_outstanding [$];
  longint last_issue [JOB_COUNT];
  bit written_in [longint];
  bit aborted [JOB_COUNT];
  int rows_checked = 0;
  int reads_checked = 0;
  int reads_delayed = 0;
  int classes_checked = 0;
  int fits_checked = 0;

  task automatic clear_expectations();
    class_queue.delete();
    moment_queue.delete();
    row_queue.delete();
    read_requests.delete();
    read_outstanding.delete();
  endtask

  // Issue side
  always @(posedge clk) begin
    if (rst_n && read_valid) begin
      if (read_tag.row_last && read_tag.pass != PASS_FINAL) begin
        row_queue.push_back('{read_job, int'(read_tag.y), cycle});
      end
      if (read_tag.pass_last) begin
        last_issue[read_job] = cycle;
      end
    end
    if (rst_n && pixel_valid) begin
      if (pixel_tag.pass == PASS_FINAL) begin
        class_queue.push_back('{pixel_job, pixel_tag, cycle});
      end else begin
        moment_queue.push_back('{pixel_job, pixel_tag, cycle});
      end
    end
  end

  // Every lane in step
  always @(posedge clk) begin
    for (int lane = 1; lane < LANES; lane++) begin
      if (moment_valid[lane] != moment_valid[0] || class_valid[lane] != class_valid[0]) begin
        fail(-1, $sformatf("lane %0d valid differs from lane 0", lane));
      end
      if (moment_valid[0] && moment_tag[lane] != moment_tag[0]) begin
        fail(-1, $sformatf("lane %0d moment tag differs from lane 0", lane));
      end
      if (class_valid[0] && class_tag[lane] != class_tag[0]) begin
        fail(-1, $sformatf("lane %0d class tag differs from lane 0", lane));
      end
    end
  end

  // Moment outputs, order and latency
  always @(posedge clk) begin
    if (moment_valid[0]) begin
      if (moment_queue.size() == 0) begin
        fail(-1, "moment output without a fit-pass pixel");
      end else begin
        pixel_entry_t entry;
        entry = moment_queue.pop_front();
        if (cycle - entry.cycle != MOMENT_LATENCY) begin
          fail(entry.job, $sformatf("moment latency %0d", cycle - entry.cycle));
        end
        if (moment_tag[0] != entry.tag) begin
          fail(entry.job, "moment tag out of order");
        end
      end
    end
  end

  // Class outputs against the model
  always @(posedge clk) begin
    if (class_valid[0]) begin
      if (class_queue.size() == 0) begin
        fail(-1, "class output without a final-pass pixel");
      end else begin
        pixel_entry_t entry;
        entry = class_queue.pop_front();
        if (cycle - entry.cycle != CLASS_LATENCY) begin
          fail(entry.job, $sformatf("class latency %0d", cycle - entry.cycle));
        end
        if (class_tag[0] != entry.tag) begin
          fail(entry.job, "class tag out of order");
        end
        for (int lane = 0; lane < LANES; lane++) begin
          int x;
          logic [21:0] expected;
          x = LANES * int'(entry.tag.group) + lane;
          expected = classes[4096*entry.job + 64*int'(entry.tag.y) + x][21:0];
          if (class_bits[lane] != expected) begin
            fail(entry.job, $sformatf("class of (%0d, %0d) is %h, model %h", x, entry.tag.y, class_bits[lane], expected));
          end
          classes_checked++;
        end
      end
    end
  end

  // Row writes, D_fit and the solver's read-back schedule
  always @(posedge clk) begin
    if (row_written) begin
      written_in[cycle] = 1'b1;
      if (row_queue.size() == 0) begin
        fail(-1, "row written without a fit-pass row");
      end else begin
        row_entry_t entry;
        logic [15:0] schedule;
        entry = row_queue.pop_front();
        schedule = read_table[64*entry.job + entry.row];
        if (int'(row_written_y) != entry.row) begin
          fail(entry.job, $sformatf("row %0d written, row %0d expected", row_written_y, entry.row));
        end
        if (entry.row == 63 && cycle - last_issue[entry.job] != D_FIT) begin
          fail(entry.job, $sformatf("D_fit %0d", cycle - last_issue[entry.job]));
        end
        if (entry.row == 63) begin
          fits_checked++;
        end
        rows_checked++;
        read_requests.push_back('{entry.job, entry.row, cycle + 1 + longint'(schedule[3:0])});
        if (schedule[12] && entry.row - int'(schedule[7:4]) >= 8) begin
          read_requests.push_back('{entry.job, entry.row - int'(schedule[7:4]), cycle + 1 + longint'(schedule[11:8])});
        end
      end
    end
  end

  // Solver stand-in, never two reads in consecutive cycles
  always @(posedge clk) begin
    ps_read <= #(LAUNCH) 1'b0;
    if (rst_n && !ps_read) begin
      for (int index = 0; index < read_requests.size(); index++) begin
        if (read_requests[index].cycle <= cycle) begin
          ps_read <= #(LAUNCH) 1'b1;
          ps_read_row <= #(LAUNCH) 6'(read_requests[index].row);
          read_outstanding.push_back('{read_requests[index].job, read_requests[index].row, cycle + 1});
          read_requests.delete(index);
          break;
        end
      end
    end
  end

  // Read answers, two cycles after the read or three behind a write
  always @(posedge clk) begin
    if (ps_read_valid) begin
      if (read_outstanding.size() == 0) begin
        fail(-1, "read answer without a read");
      end else begin
        row_entry_t entry;
        longint latency;
        entry = read_outstanding.pop_front();
        latency = written_in.exists(entry.cycle + 1) ? 3 : 2;
        if (cycle - entry.cycle != latency) begin
          fail(entry.job, $sformatf("read of row %0d answered after %0d cycles, %0d expected", entry.row,
                                    cycle - entry.cycle, latency));
        end
        if (ps_read_record != records[64*entry.job + entry.row]) begin
          fail(entry.job, $sformatf("row %0d record %h, model %h", entry.row, ps_read_record,
                                    records[64*entry.job + entry.row]));
        end
        if (latency == 3) begin
          reads_delayed++;
        end
        reads_checked++;
      end
    end
  end

  // Stimulus
  function automatic bit drained();
    return class_queue.size() == 0 && moment_queue.size() == 0 && row_queue.size() == 0
        && read_requests.size() == 0 && read_outstanding.size() == 0 && store_valid == '0 && !ps_read;
  endfunction

  task automatic wait_drained(int job);
    int waited = 0;
    while (!drained()) begin
      next_cycle();
      waited++;
      if (waited == DRAIN_LIMIT) begin
        fail(job, $sformatf("outputs missing: %0d classes, %0d moments, %0d rows, %0d reads", class_queue.size(),
                            moment_queue.size(), row_queue.size(), read_requests.size() + read_outstanding.size()));
        clear_expectations();
      end
    end
  endtask

  task automatic apply_snapshot(int job);
    tukey_cutoff <= job_word(job, 1)[15:0];
    tukey_k <= job_word(job, 2)[26:0];
    depth_weak <= job_word(job, 3)[15:0];
    depth_strong <= job_word(job, 4)[15:0];
    height_weak <= job_word(job, 5)[15:0];
    height_strong <= job_word(job, 6)[15:0];
  endtask

  task automatic apply_coefficients(int job);
    for (int index = 0; index < 6; index++) begin
      coefficients[COEF_BITS*index +: COEF_BITS] <= job_word(job, 7 + index)[COEF_BITS-1:0];
    end
  endtask

  task automatic core_reset();
    rst_n <= 1'b0;
    read_valid <= 1'b0;
    next_cycle();
    clear_expectations();
    repeat (RESET_CYCLES - 1) next_cycle();
    rst_n <= 1'b1;
  endtask

  task automatic run_job(int job, bit overlap);
    int abort_after = job_word(job, 13)[0] ? int'(job_word(job, 14)) : -1;
    if (!overlap) begin
      apply_snapshot(job);
      apply_coefficients(job);
    end
    for (int issue = 0; issue < ISSUES; issue++) begin
      int gap = int'(gap_table[1024*job + issue]);
      int row = issue / GROUPS;
      int group = issue % GROUPS;
      if (issue == abort_after) begin
        aborted[job] = 1'b1;
        core_reset();
        return;
      end
      if (gap > 0) begin
        read_valid <= 1'b0;
        repeat (gap) next_cycle();
      end
      read_valid <= 1'b1;
      read_job <= job;
      read_tag.pass <= job_pass(job);
      read_tag.y <= 6'(row);
      read_tag.group <= 4'(group);
      read_tag.row_last <= group == GROUPS - 1;
      read_tag.pass_last <= issue == ISSUES - 1;
      next_cycle();
      // Pass 1 ignores the residual, so its coefficients may change under it
      if (overlap && issue == 2) begin
        apply_coefficients(job);
      end
    end
    read_valid <= 1'b0;
  endtask

  initial begin
    string path;
    int passed;
    int failed;
    bit after_abort;
    bit overlap;
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors=DIR");
    end
    $readmemh({path, "/jobs.hex"}, job_words);
    $readmemh({path, "/heights.hex"}, heights);
    $readmemh({path, "/records.hex"}, records);
    $readmemh({path, "/classes.hex"}, classes);
    $readmemh({path, "/gaps.hex"}, gap_table);
    $readmemh({path, "/reads.hex"}, read_table);
    for (int job = 0; job < JOB_COUNT; job++) begin
      if (job_word(job, JOB_WORDS - 1) != 64'h5344_0000 + 64'(job)) begin
        $fatal(1, "vectors in %s do not hold job %0d", path, job);
      end
    end

    repeat (RESET_CYCLES) next_cycle();
    rst_n <= 1'b1;
    next_cycle();

    for (int job = 0; job < JOB_COUNT; job++) begin
      after_abort = job > 0 && aborted[job-1];
      overlap = job > 0 && !after_abort && job_pass(job) == PASS_FIT1;
      if (!overlap && !after_abort) begin
        wait_drained(job);
        repeat (job % 5 * 4) next_cycle();
      end
      run_job(job, overlap);
    end
    wait_drained(JOB_COUNT - 1);
    repeat (10) next_cycle();

    passed = 0;
    failed = 0;
    for (int job = 0; job < JOB_COUNT; job++) begin
      if (failures[job] == 0) begin
        passed++;
      end else begin
        failed++;
      end
    end
    $display("checked %0d row writes, %0d read answers (%0d behind a write), %0d class words, D_fit on %0d passes",
             rows_checked, reads_checked, reads_delayed, classes_checked, fits_checked);
    if (reads_delayed == 0) begin
      fail(-1, "no read met a write");
      failed++;
    end
    $display("tb_lanes %0d lanes: %0d passed, %0d failed", LANES, passed, failed);
    if (failed != 0) begin
      $fatal(1, "tb_lanes failed");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(6.666 * 400000);
    $fatal(1, "tb_lanes timed out");
  end

endmodule

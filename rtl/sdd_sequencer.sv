// Sequencer: tile start, pass schedule, read issue and configuration snapshot
//
// A tile starts when the loader reports its last beat stored, two cycles
// after that beat was accepted. Each fit pass issues one group a cycle over
// the whole tile and then waits for the solver, and the final pass issues
// only while the labeler has room. The engine is reported free again when
// the last label beat of the tile has left the block, so the lanes never
// hold two tiles. The Tukey factor K = floor(2^26 / c) is divided out
// serially during pass 1, which does not use it.
module sdd_sequencer
  import sdd_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,

  input  logic control_reset_active,
  input  logic [15:0] tukey_cutoff,
  input  logic [15:0] depth_weak,
  input  logic [15:0] depth_strong,
  input  logic [15:0] height_weak,
  input  logic [15:0] height_strong,

  // The tile starts on tile_loaded alone, and tile_waiting is kept on the
  // port for observation in the testbenches
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic tile_waiting,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic tile_loaded,
  input  logic tile_set,
  output logic engine_free,

  output logic read_valid,
  output logic read_set,
  output pixel_tag_t read_tag,

  output logic pass_start,
  output logic [1:0] pass,
  input  logic solve_done,
  input  logic fallback,

  input  logic final_ready,
  output logic tile_begin,
  output logic [15:0] tile_number,
  output logic tile_fallback,

  output logic [15:0] snapshot_cutoff,
  output logic [15:0] snapshot_depth_weak,
  output logic [15:0] snapshot_depth_strong,
  output logic [15:0] snapshot_height_weak,
  output logic [15:0] snapshot_height_strong,
  output logic [26:0] tukey_k,

  input  logic labels_done,
  output logic busy
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_PENDING,
    STATE_FIT,
    STATE_SOLVE,
    STATE_FINAL,
    STATE_DRAIN
  } state_t;

  localparam logic [GROUP_BITS-1:0] LAST_GROUP = GROUP_BITS'(GROUPS - 1);

  state_t state;
  state_t state_next;

  logic gated_clk;
  logic unit_active;

  logic start_tile;
  logic begin_pass;
  logic begin_final;
  logic issue;
  logic issue_last;
  logic [1:0] issue_pass;
  logic [5:0] issue_y;
  logic [GROUP_BITS-1:0] issue_group;
  logic [5:0] next_y;
  logic [GROUP_BITS-1:0] next_group;
  logic engine_free_next;

  logic [15:0] tile_count;

  logic divide_active;
  logic [4:0] divide_count;
  logic [15:0] divide_remainder;
  logic [16:0] divide_shifted;
  logic divide_fits;

  // Pass control
  assign start_tile = (state == STATE_PENDING || (state == STATE_IDLE && tile_loaded)) && !control_reset_active;
  assign begin_pass = state == STATE_SOLVE && solve_done;
  assign begin_final = begin_pass && pass == PASS_FIT3;

  always_comb begin
    issue_pass = pass;
    issue_y = next_y;
    issue_group = next_group;
    if (start_tile) begin
      issue_pass = PASS_FIT1;
    end else if (begin_pass) begin
      case (pass)
        PASS_FIT1: issue_pass = PASS_FIT2;
        PASS_FIT2: issue_pass = PASS_FIT3;
        default: issue_pass = PASS_FINAL;
      endcase
    end
    if (start_tile || begin_pass) begin
      issue_y = '0;
      issue_group = '0;
    end
  end

  always_comb begin
    issue = 1'b0;
    if (state == STATE_FIT || start_tile || (begin_pass && !begin_final)) begin
      issue = 1'b1;
    end
    if ((state == STATE_FINAL || begin_final) && final_ready) begin
      issue = 1'b1;
    end
  end

  assign issue_last = issue_y == 6'd63 && issue_group == LAST_GROUP;

  always_comb begin
    state_next = state;
    case (state)
      STATE_IDLE: begin
        if (tile_loaded) begin
          state_next = control_reset_active ? STATE_PENDING : STATE_FIT;
        end
      end
      STATE_PENDING: begin
        if (!control_reset_active) begin
          state_next = STATE_FIT;
        end
      end
      STATE_FIT: begin
        if (issue && issue_last) begin
          state_next = STATE_SOLVE;
        end
      end
      STATE_SOLVE: begin
        if (begin_final) begin
          state_next = STATE_FINAL;
        end else if (begin_pass) begin
          state_next = STATE_FIT;
        end
      end
      STATE_FINAL: begin
        if (issue && issue_last) begin
          state_next = STATE_DRAIN;
        end
      end
      STATE_DRAIN: begin
        if (labels_done) begin
          state_next = STATE_IDLE;
        end
      end
      default: begin
        state_next = STATE_IDLE;
      end
    endcase
  end

  assign engine_free_next = state_next == STATE_IDLE && !control_reset_active;

  // Unit clock gate
  // While idle the only change is engine_free following the control reset.
  // The gate is also open in reset, so that a simulation whose reset is low
  // from time 0 still clears the flops on a clock edge.
  assign unit_active = !rst_n || state != STATE_IDLE || tile_loaded || engine_free == control_reset_active;

  sdd_clock_gate u_unit_gate (
    .clk(clk),
    .enable(unit_active),
    .test_enable(test_enable),
    .gated_clk(gated_clk)
  );

  // State and issue
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      engine_free <= 1'b0;
      busy <= 1'b0;
      read_valid <= 1'b0;
      pass_start <= 1'b0;
      tile_begin <= 1'b0;
      pass <= PASS_FIT1;
      next_y <= '0;
      next_group <= '0;
    end else begin
      state <= state_next;
      engine_free <= engine_free_next;
      busy <= state_next != STATE_IDLE;
      read_valid <= issue;
      pass_start <= start_tile || (begin_pass && !begin_final);
      tile_begin <= begin_final;
      pass <= issue_pass;

      if (issue) begin
        next_group <= issue_group + GROUP_BITS'(1);
        if (issue_group == LAST_GROUP) begin
          next_y <= issue_y + 6'd1;
        end else begin
          next_y <= issue_y;
        end
      end else if (start_tile || begin_pass) begin
        next_group <= '0;
        next_y <= '0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (issue) begin
      read_tag.pass <= issue_pass;
      read_tag.y <= issue_y;
      read_tag.group <= 4'(issue_group);
      read_tag.row_last <= issue_group == LAST_GROUP;
      read_tag.pass_last <= issue_last;
    end
  end

  // Tile number and fit fallback
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_count <= '0;
      tile_number <= '0;
      tile_fallback <= 1'b0;
    end else begin
      if (start_tile) begin
        tile_count <= tile_count + 16'd1;
        tile_number <= tile_count;
      end
      if (start_tile) begin
        tile_fallback <= 1'b0;
      end else if (begin_pass) begin
        tile_fallback <= tile_fallback | fallback;
      end
    end
  end

  // Configuration snapshot
  // Taken when the last beat is accepted, also for a tile that then waits
  // for the control reset to end, so a tile never runs on the reset values
  // that the reset puts into the registers while it waits.
  always_ff @(posedge gated_clk) begin
    if (tile_loaded) begin
      read_set <= tile_set;
      snapshot_cutoff <= tukey_cutoff;
      snapshot_depth_weak <= depth_weak;
      snapshot_depth_strong <= depth_strong;
      snapshot_height_weak <= height_weak;
      snapshot_height_strong <= height_strong;
    end
  end

  // Tukey factor
  // Restoring division of 2^26 by the snapshot cutoff, one quotient bit a
  // cycle from the cycle after the start. tukey_k is the quotient register
  // itself, which the lanes use only from pass 2 on. A cutoff of 0 leaves it
  // at 0.
  assign divide_shifted = {divide_remainder, divide_count == 5'd26};
  assign divide_fits = divide_shifted >= {1'b0, snapshot_cutoff};

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      divide_active <= 1'b0;
      divide_count <= '0;
    end else begin
      if (start_tile) begin
        divide_active <= 1'b1;
        divide_count <= 5'd26;
      end else if (divide_active) begin
        divide_count <= divide_count - 5'd1;
        if (divide_count == 5'd0) begin
          divide_active <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (start_tile) begin
      divide_remainder <= '0;
      tukey_k <= '0;
    end else if (divide_active && snapshot_cutoff != 16'd0) begin
      if (divide_fits) begin
        divide_remainder <= 16'(divide_shifted - {1'b0, snapshot_cutoff});
      end else begin
        divide_remainder <= divide_shifted[15:0];
      end
      tukey_k <= {tukey_k[25:0], divide_fits};
    end
  end

endmodule

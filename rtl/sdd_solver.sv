// Solver of the normal equations: fold, LDL^T factorization, substitution, Q19.20
// While a fit pass runs, every row record is read back from the reducer and folded
// into the 21 sums. The 64th row_written starts a fixed program, one word a cycle,
// that converts the sums to floating point, factorizes with the right-hand side as
// a seventh row, substitutes back and converts to Q19.20 on one multiplier and one
// adder, so solve_done always comes the same number of cycles later.
module sdd_solver
  import sdd_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,
  input  logic pass_start,
  input  logic [1:0] pass,
  input  logic row_written,
  input  logic [5:0] row_written_y,
  output logic ps_read,
  output logic [5:0] ps_read_row,
  input  logic ps_read_valid,
  input  logic [RECORD_BITS-1:0] ps_read_record,
  output logic [6*COEF_BITS-1:0] coefficients,
  output logic solve_done,
  output logic fallback,
  output logic [8:0] solve_cycles
);

  // Program word, as sdd_solver_program holds it
  typedef struct packed {
    logic last;
    logic [3:0] op;
    logic [4:0] read_m;
    logic [2:0] read_v;
    logic [2:0] column;
    logic final_value;
    logic reciprocal_bypass;
    logic reciprocal_select;
    logic c_bypass;
    logic convert;
    logic [4:0] source;
    logic [4:0] target;
  } program_word_t;

  localparam logic [3:0] OP_SQUARE = 4'd1;
  localparam logic [3:0] OP_PIVOT = 4'd2;
  localparam logic [3:0] OP_LOWER = 4'd3;
  localparam logic [3:0] OP_LOWER_V = 4'd4;
  localparam logic [3:0] OP_UPDATE = 4'd5;
  localparam logic [3:0] OP_UPDATE_V = 4'd6;
  localparam logic [3:0] OP_BACK = 4'd7;
  localparam logic [3:0] OP_NEWTON_A = 4'd8;
  localparam logic [3:0] OP_NEWTON_B = 4'd9;
  localparam logic [3:0] OP_NEWTON_E = 4'd10;
  localparam logic [3:0] OP_NEWTON_C = 4'd11;

  // Store slots: the lower triangle by rows, then the right-hand side
  localparam logic [4:0] FIRST_V = 5'd21;
  localparam logic [4:0] NO_SLOT = 5'd31;

  function automatic logic [2:0] slot_row(input logic [4:0] slot);
    if (slot >= 5'd15) begin
      return 3'd5;
    end else if (slot >= 5'd10) begin
      return 3'd4;
    end else if (slot >= 5'd6) begin
      return 3'd3;
    end else if (slot >= 5'd3) begin
      return 3'd2;
    end else begin
      return 3'd1;
    end
  endfunction

  function automatic logic is_diagonal(input logic [4:0] slot, input int j);
    return slot == 5'(j * (j + 3) / 2);
  endfunction

  logic unit_clk;
  logic clock_enable;
  logic fold_busy;
  logic running;

  // Unit clock gate
  // The gate stays open in reset, because a reset that is low from power-up
  // has no falling edge and would otherwise never reach the gated flops.
  assign clock_enable = !rst_n | pass_start | row_written | ps_read | ps_read_valid | fold_busy | running | solve_done;

  sdd_clock_gate u_clock_gate (
    .clk(clk),
    .enable(clock_enable),
    .test_enable(test_enable),
    .gated_clk(unit_clk)
  );

  // Pass and rows
  logic pass_first;
  logic [5:0] rows;
  logic start;

  assign start = row_written & (rows == 6'd63);

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_first <= 1'b0;
    end else if (pass_start) begin
      pass_first <= pass == PASS_FIT1;
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      rows <= '0;
    end else if (pass_start | row_written) begin
      rows <= pass_start ? 6'd0 : rows + 6'd1;
    end
  end

  // Row reads
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      ps_read <= 1'b0;
    end else begin
      ps_read <= row_written;
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      ps_read_row <= '0;
    end else if (row_written) begin
      ps_read_row <= row_written_y;
    end
  end

  // Fold
  logic [55:0] fold_sum;
  program_word_t word;

  sdd_solver_fold u_fold (
    .clk(unit_clk),
    .rst_n(rst_n),
    .clear(pass_start),
    .load(ps_read_valid),
    .row(ps_read_row),
    .record(ps_read_record),
    .select(word.source),
    .sum(fold_sum),
    .busy(fold_busy)
  );

  // Program sequence
  logic [7:0] fetch;
  logic [30:0] rom_word;
  logic [8:0] cycles;

  sdd_solver_program u_program (
    .address(fetch),
    .word(rom_word)
  );

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      fetch <= '0;
      word <= '0;
    end else if (start | running) begin
      running <= ~word.last;
      fetch <= word.last ? 8'd0 : fetch + 8'd1;
      word <= word.last ? '0 : rom_word;
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      cycles <= '0;
    end else if (start | running) begin
      cycles <= start ? 9'd1 : cycles + 9'd1;
    end
  end

  // Store, reciprocal and column registers
  logic [44:0] store_m [21];
  logic [44:0] store_v [6];
  logic [44:0] lower [1:6];
  logic [44:0] column [1:5];
  logic [44:0] square;
  logic [44:0] c_held;
  logic [44:0] read_m_value;
  logic [44:0] read_v_value;
  logic [44:0] product;
  logic [44:0] add_sum;
  logic [31:0] newton_mantissa;
  logic [31:0] newton_estimate;
  logic [31:0] newton_complement;
  logic [44:0] reciprocal_bypass;
  logic [44:0] reciprocal_held;

  assign read_m_value = (word.read_m < FIRST_V) ? store_m[word.read_m] : '0;
  assign read_v_value = (word.read_v < 3'd6) ? store_v[word.read_v] : '0;

  // Operand selection
  logic [44:0] r_operand;
  logic [44:0] c_operand;
  logic [44:0] a_next;
  logic [44:0] b_next;
  logic [44:0] x_next;
  logic [4:0] x_slot_next;
  logic [4:0] target_next;
  logic [2:0] row_next;

  assign r_operand = word.reciprocal_bypass ? reciprocal_bypass : reciprocal_held;
  assign c_operand = word.c_bypass ? add_sum : c_held;

  always_comb begin
    a_next = '0;
    b_next = '0;
    x_next = '0;
    x_slot_next = NO_SLOT;
    target_next = NO_SLOT;
    row_next = 3'd6;
    case (word.op)
      OP_SQUARE: begin
        a_next = read_m_value;
        b_next = read_m_value;
      end
      OP_PIVOT: begin
        a_next = square;
        b_next = r_operand;
        x_next = read_m_value;
        x_slot_next = word.read_m;
        target_next = word.read_m;
      end
      OP_LOWER: begin
        a_next = read_m_value;
        b_next = r_operand;
        target_next = word.read_m;
        row_next = slot_row(word.read_m);
      end
      OP_LOWER_V: begin
        a_next = read_v_value;
        b_next = r_operand;
        target_next = FIRST_V + 5'(word.read_v);
      end
      OP_UPDATE: begin
        a_next = lower[slot_row(word.read_m)];
        b_next = column[word.column];
        x_next = read_m_value;
        x_slot_next = word.read_m;
        target_next = word.read_m;
      end
      OP_UPDATE_V: begin
        a_next = lower[6];
        b_next = column[word.column];
        x_next = read_v_value;
        x_slot_next = FIRST_V + 5'(word.read_v);
        target_next = x_slot_next;
      end
      OP_BACK: begin
        a_next = read_m_value;
        b_next = c_operand;
        x_next = read_v_value;
        x_slot_next = FIRST_V + 5'(word.read_v);
        target_next = x_slot_next;
      end
      OP_NEWTON_A: begin
        a_next = {13'd0, newton_mantissa};
        b_next = {13'd0, newton_estimate};
      end
      OP_NEWTON_B: begin
        a_next = {13'd0, newton_estimate};
        b_next = {13'd0, ~product[31:0]};
      end
      OP_NEWTON_E: begin
        a_next = {13'd0, newton_complement};
        b_next = {13'd0, newton_complement};
      end
      OP_NEWTON_C: begin
        a_next = {13'd0, newton_estimate};
        b_next = {13'd0, product[31:0]};
      end
      default: begin
        a_next = '0;
      end
    endcase
  end

  // Write bus
  logic fallback_flag;
  logic bus_valid;
  logic [4:0] bus_slot;
  logic [44:0] bus_value;

  // Issue registers and the multiplier; tags ride along three stages
  logic mul_valid;
  logic mul_raw;
  logic [44:0] a_operand;
  logic [44:0] b_operand;
  logic [3:0] tag_op [3];
  logic [4:0] tag_target [3];
  logic [2:0] tag_row [3];
  logic tag_final [3];
  logic [44:0] x_value [3];
  logic [4:0] x_slot [2];

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      mul_valid <= 1'b0;
    end else begin
      mul_valid <= word.op != '0;
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      mul_raw <= 1'b0;
      a_operand <= '0;
      b_operand <= '0;
    end else if (word.op != '0) begin
      mul_raw <= (word.op == OP_NEWTON_B) | (word.op == OP_NEWTON_E) | (word.op == OP_NEWTON_C);
      a_operand <= a_next;
      b_operand <= b_next;
    end
  end

  sdd_float_multiplier u_multiplier (
    .clk(unit_clk),
    .rst_n(rst_n),
    .valid(mul_valid),
    .raw(mul_raw),
    .a(a_operand),
    .b(b_operand),
    .product(product)
  );

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_op[0] <= '0;
      tag_target[0] <= '0;
      tag_row[0] <= '0;
      tag_final[0] <= 1'b0;
    end else begin
      tag_op[0] <= word.op;
      tag_target[0] <= target_next;
      tag_row[0] <= row_next;
      tag_final[0] <= word.final_value;
    end
  end

  for (genvar stage = 1; stage < 3; stage++) begin : g_tag
    always_ff @(posedge unit_clk or negedge rst_n) begin
      if (!rst_n) begin
        tag_op[stage] <= '0;
        tag_target[stage] <= '0;
        tag_row[stage] <= '0;
        tag_final[stage] <= 1'b0;
      end else begin
        tag_op[stage] <= tag_op[stage-1];
        tag_target[stage] <= tag_target[stage-1];
        tag_row[stage] <= tag_row[stage-1];
        tag_final[stage] <= tag_final[stage-1];
      end
    end
  end

  // Adder operand, refreshed from the write bus until the adder takes it, so
  // that it sees every write up to two cycles after its issue
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      x_value[0] <= '0;
      x_slot[0] <= NO_SLOT;
    end else begin
      x_value[0] <= (bus_valid & (bus_slot == x_slot_next)) ? bus_value : x_next;
      x_slot[0] <= x_slot_next;
    end
  end

  for (genvar stage = 1; stage < 3; stage++) begin : g_operand
    always_ff @(posedge unit_clk or negedge rst_n) begin
      if (!rst_n) begin
        x_value[stage] <= '0;
      end else begin
        x_value[stage] <= (bus_valid & (bus_slot == x_slot[stage-1])) ? bus_value : x_value[stage-1];
      end
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      x_slot[1] <= NO_SLOT;
    end else begin
      x_slot[1] <= x_slot[0];
    end
  end

  // Adder: X minus the product for updates, zero plus the product for L and y
  logic add_valid;
  logic subtract;
  logic [44:0] p_operand;
  logic add_tag_valid [3];
  logic [4:0] add_tag_target [3];
  logic add_tag_final [3];
  logic add_tag_pivot [3];

  assign add_valid = (tag_op[2] >= OP_PIVOT) & (tag_op[2] <= OP_BACK);
  assign subtract = (tag_op[2] == OP_PIVOT) | (tag_op[2] == OP_UPDATE) | (tag_op[2] == OP_UPDATE_V)
                  | (tag_op[2] == OP_BACK);
  assign p_operand = {product[44] ^ subtract, product[43:0]};

  sdd_float_adder u_adder (
    .clk(unit_clk),
    .rst_n(rst_n),
    .valid(add_valid),
    .x(x_value[2]),
    .p(p_operand),
    .sum(add_sum)
  );

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      add_tag_valid[0] <= 1'b0;
      add_tag_target[0] <= '0;
      add_tag_final[0] <= 1'b0;
      add_tag_pivot[0] <= 1'b0;
    end else begin
      add_tag_valid[0] <= add_valid;
      add_tag_target[0] <= tag_target[2];
      add_tag_final[0] <= add_valid & tag_final[2];
      add_tag_pivot[0] <= tag_op[2] == OP_PIVOT;
    end
  end

  for (genvar stage = 1; stage < 3; stage++) begin : g_add_tag
    always_ff @(posedge unit_clk or negedge rst_n) begin
      if (!rst_n) begin
        add_tag_valid[stage] <= 1'b0;
        add_tag_target[stage] <= '0;
        add_tag_final[stage] <= 1'b0;
        add_tag_pivot[stage] <= 1'b0;
      end else begin
        add_tag_valid[stage] <= add_tag_valid[stage-1];
        add_tag_target[stage] <= add_tag_target[stage-1];
        add_tag_final[stage] <= add_tag_final[stage-1];
        add_tag_pivot[stage] <= add_tag_pivot[stage-1];
      end
    end
  end

  // Conversion from the fold
  logic [44:0] convert_result;
  logic convert_valid [2];
  logic [4:0] convert_target [2];

  sdd_float_from_integer u_from_integer (
    .clk(unit_clk),
    .rst_n(rst_n),
    .valid(word.convert),
    .value(fold_sum),
    .result(convert_result)
  );

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      convert_valid[0] <= 1'b0;
      convert_valid[1] <= 1'b0;
      convert_target[0] <= '0;
      convert_target[1] <= '0;
    end else begin
      convert_valid[0] <= word.convert;
      convert_valid[1] <= convert_valid[0];
      convert_target[0] <= word.target;
      convert_target[1] <= convert_target[0];
    end
  end

  // Conversion of each finished coefficient to Q19.20
  logic [39:0] fixed_result;
  logic fix_valid [2];
  logic [4:0] fix_target [2];

  sdd_float_to_fixed u_to_fixed (
    .clk(unit_clk),
    .rst_n(rst_n),
    .valid(add_tag_final[2]),
    .value(add_sum),
    .fixed(fixed_result)
  );

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      fix_valid[0] <= 1'b0;
      fix_valid[1] <= 1'b0;
      fix_target[0] <= '0;
      fix_target[1] <= '0;
    end else begin
      fix_valid[0] <= add_tag_final[2];
      fix_valid[1] <= fix_valid[0];
      fix_target[0] <= add_tag_target[2];
      fix_target[1] <= fix_target[0];
    end
  end

  // The program never puts two results on the bus in one cycle
  always_comb begin
    bus_valid = 1'b1;
    if (convert_valid[1]) begin
      bus_slot = convert_target[1];
      bus_value = convert_result;
    end else if (add_tag_valid[2]) begin
      bus_slot = add_tag_target[2];
      bus_value = add_sum;
    end else if (fix_valid[1]) begin
      bus_slot = fix_target[1];
      bus_value = {5'd0, fixed_result & {COEF_BITS{~fallback_flag}}};
    end else begin
      bus_valid = 1'b0;
      bus_slot = NO_SLOT;
      bus_value = '0;
    end
  end

  for (genvar index = 0; index < 21; index++) begin : g_store_m
    always_ff @(posedge unit_clk or negedge rst_n) begin
      if (!rst_n) begin
        store_m[index] <= '0;
      end else if (bus_valid & (bus_slot == 5'(index))) begin
        store_m[index] <= bus_value;
      end
    end
  end

  for (genvar index = 0; index < 6; index++) begin : g_store_v
    always_ff @(posedge unit_clk or negedge rst_n) begin
      if (!rst_n) begin
        store_v[index] <= '0;
      end else if (bus_valid & (bus_slot == FIRST_V + 5'(index))) begin
        store_v[index] <= bus_value;
      end
    end
  end

  // Column and lower buffers of the current step, the pivot's square, c
  for (genvar index = 1; index < 6; index++) begin : g_column
    always_ff @(posedge unit_clk or negedge rst_n) begin
      if (!rst_n) begin
        column[index] <= '0;
      end else if ((word.op == OP_LOWER) & (word.column == 3'(index))) begin
        column[index] <= read_m_value;
      end
    end
  end

  for (genvar index = 1; index < 7; index++) begin : g_lower
    always_ff @(posedge unit_clk or negedge rst_n) begin
      if (!rst_n) begin
        lower[index] <= '0;
      end else if (((tag_op[2] == OP_LOWER) | (tag_op[2] == OP_LOWER_V)) & (tag_row[2] == 3'(index))) begin
        lower[index] <= product;
      end
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      square <= '0;
    end else if (tag_op[2] == OP_SQUARE) begin
      square <= product;
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      c_held <= '0;
    end else if (add_tag_final[2]) begin
      c_held <= add_sum;
    end
  end

  // Pivots: thresholds 2^-20 N_jj, the test, and the reciprocal's seed
  logic [43:0] threshold [1:5];
  logic pivot_now;
  logic below;
  logic pivot_fails;
  logic [43:0] pivot_threshold;

  for (genvar j = 1; j < 6; j++) begin : g_threshold
    always_ff @(posedge unit_clk or negedge rst_n) begin
      if (!rst_n) begin
        threshold[j] <= '0;
      end else if (convert_valid[1] & is_diagonal(bus_slot, j)) begin
        threshold[j] <= {bus_value[43:32] - 12'd20, bus_value[31:0]};
      end
    end
  end

  always_comb begin
    pivot_threshold = '0;
    for (int j = 1; j < 6; j++) begin
      if (is_diagonal(bus_slot, j)) begin
        pivot_threshold = threshold[j];
      end
    end
  end

  // Both are positive here, so offset-binary exponent and mantissa compare as one
  assign pivot_now = (convert_valid[1] & (bus_slot == 5'd0)) | (add_tag_valid[2] & add_tag_pivot[2]);
  assign below = (pivot_threshold[31:0] != '0)
               & ({~bus_value[43], bus_value[42:0]} < {~pivot_threshold[43], pivot_threshold[42:0]});
  assign pivot_fails = bus_value[44] | (bus_value[31:0] == '0) | (add_tag_pivot[2] & below);

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      fallback_flag <= 1'b0;
    end else if (start | pivot_now) begin
      fallback_flag <= ~start & (fallback_flag | pivot_fails);
    end
  end

  sdd_solver_reciprocal u_reciprocal (
    .clk(unit_clk),
    .rst_n(rst_n),
    .seed(pivot_now),
    .pivot(bus_value),
    .product_a(tag_op[2] == OP_NEWTON_A),
    .product_b(tag_op[2] == OP_NEWTON_B),
    .product_c(tag_op[2] == OP_NEWTON_C),
    .product(product[31:0]),
    .select(word.reciprocal_select),
    .mantissa(newton_mantissa),
    .estimate(newton_estimate),
    .complement(newton_complement),
    .bypass(reciprocal_bypass),
    .reciprocal(reciprocal_held)
  );

  // Results. Every pivot is tested before the first coefficient is converted,
  // and a pass that falls back converts zeros, which pass 1 then takes.
  logic [6*COEF_BITS-1:0] solved;

  for (genvar k = 0; k < 6; k++) begin : g_solved
    assign solved[COEF_BITS*k +: COEF_BITS] = store_v[k][COEF_BITS-1:0];
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      coefficients <= '0;
    end else if (word.last & (~fallback_flag | pass_first)) begin
      coefficients <= solved;
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      solve_done <= 1'b0;
    end else begin
      solve_done <= word.last;
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      fallback <= 1'b0;
      solve_cycles <= '0;
    end else if (word.last) begin
      fallback <= fallback_flag;
      solve_cycles <= cycles + 9'd1;
    end
  end

endmodule

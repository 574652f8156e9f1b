// Moment reducer, turning the lanes' weights and weighted heights into row records.
// Lane l of group g sits at column xc = m + d, where m is the group's center and
// d = 2l - (LANES - 1) the lane's offset, so we sum the lanes with powers of d
// and expand (m + d)^p with the group's powers of m. The group terms are
// accumulated over the row, and the finished record is written to the five
// partial-sum memories, whose single port the solver shares for reading rows back.
module sdd_moment_reduce
  import sdd_pkg::*;
  import sdd_lane_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,
  input  logic moment_valid,
  // The row, its group and the row end are all that is needed of the tag
  /* verilator lint_off UNUSEDSIGNAL */
  input  pixel_tag_t moment_tag,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [LANES*MOMENT_BITS-1:0] moment_terms,
  output logic row_written,
  output logic [5:0] row_written_y,
  input  logic ps_read,
  input  logic [5:0] ps_read_row,
  output logic ps_read_valid,
  output logic [RECORD_BITS-1:0] ps_read_record
);

  logic unit_clk;
  logic clock_enable;
  logic input_valid;
  logic sum_valid;
  logic term_valid;
  logic write_request;
  logic read_pending;
  logic read_served;
  logic read_capture;

  // Unit clock gate
  // The gate stays open in reset, because a reset that is low from power-up
  // has no falling edge and would otherwise never reach the gated flops.
  assign clock_enable = !rst_n | moment_valid | input_valid | sum_valid | term_valid | write_request | row_written
                      | ps_read | read_pending | read_capture | ps_read_valid;

  sdd_clock_gate u_clock_gate (
    .clk(clk),
    .enable(clock_enable),
    .test_enable(test_enable),
    .gated_clk(unit_clk)
  );

  // Input registers
  // The lanes sit far from the reducer, so their words are registered here
  // before the lane sums, which leaves the whole cycle to the wires.
  logic [LANES*MOMENT_BITS-1:0] lane_terms;
  logic [3:0] input_group;
  logic [5:0] input_row;
  logic input_row_last;

  always_ff @(posedge unit_clk) begin
    lane_terms <= moment_terms;
    input_group <= moment_tag.group;
    input_row <= moment_tag.y;
    input_row_last <= moment_tag.row_last;
  end

  // Lane sums with powers of the lane offset
  logic [Z0_BITS-1:0] z0_next;
  logic signed [Z1_BITS-1:0] z1_next;
  logic [Z2_BITS-1:0] z2_next;
  logic signed [Z3_BITS-1:0] z3_next;
  logic [Z4_BITS-1:0] z4_next;
  logic [Y0_BITS-1:0] y0_next;
  logic signed [Y1_BITS-1:0] y1_next;
  logic [Y2_BITS-1:0] y2_next;

  function automatic int power(int base, int exponent);
    int result = 1;
    for (int index = 0; index < exponent; index++) begin
      result *= base;
    end
    return result;
  endfunction

  // Each lane's words are scaled by its own powers of d, and all lanes go
  // into one sum per moment, so that no pair sum has to settle first.
  always_comb begin
    logic [W_BITS-1:0] weight;
    logic [WH_BITS-1:0] height;
    int offset;
    z0_next = '0;
    z1_next = '0;
    z2_next = '0;
    z3_next = '0;
    z4_next = '0;
    y0_next = '0;
    y1_next = '0;
    y2_next = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      weight = lane_terms[MOMENT_BITS*lane +: W_BITS];
      height = lane_terms[MOMENT_BITS*lane+W_BITS +: WH_BITS];
      offset = 2 * lane - (LANES - 1);
      z0_next = z0_next + Z0_BITS'(weight);
      z1_next = z1_next + $signed(Z1_BITS'(weight)) * Z1_BITS'(offset);
      z2_next = z2_next + Z2_BITS'(weight) * Z2_BITS'(power(offset, 2));
      z3_next = z3_next + $signed(Z3_BITS'(weight)) * Z3_BITS'(power(offset, 3));
      z4_next = z4_next + Z4_BITS'(weight) * Z4_BITS'(power(offset, 4));
      y0_next = y0_next + Y0_BITS'(height);
      y1_next = y1_next + $signed(Y1_BITS'(height)) * Y1_BITS'(offset);
      y2_next = y2_next + Y2_BITS'(height) * Y2_BITS'(power(offset, 2));
    end
  end

  logic [Z0_BITS-1:0] z0;
  logic signed [Z1_BITS-1:0] z1;
  logic [Z2_BITS-1:0] z2;
  logic signed [Z3_BITS-1:0] z3;
  logic [Z4_BITS-1:0] z4;
  logic [Y0_BITS-1:0] y0;
  logic signed [Y1_BITS-1:0] y1;
  logic [Y2_BITS-1:0] y2;
  logic [3:0] sum_group;
  logic [5:0] sum_row;
  logic sum_row_last;

  always_ff @(posedge unit_clk) begin
    z0 <= z0_next;
    z1 <= z1_next;
    z2 <= z2_next;
    z3 <= z3_next;
    z4 <= z4_next;
    y0 <= y0_next;
    y1 <= y1_next;
    y2 <= y2_next;
    sum_group <= input_group;
    sum_row <= input_row;
    sum_row_last <= input_row_last;
  end

  // Powers of the group center m, with the binomial factors they meet
  // m is LANES times the odd number 2g - (GROUPS - 1). The powers of that odd
  // number are looked up from the group one stage ahead and registered, so
  // the group terms start from flops, and the factors of LANES are shifts.
  localparam int CENTER_SHIFT = $clog2(LANES);
  localparam int ODD_BITS = 5;
  localparam int ODD_X3_BITS = 7;
  localparam int ODD_SQ_BITS = 9;
  localparam int ODD_SQ_X3_BITS = 11;
  localparam int ODD_CUBE_BITS = 13;
  localparam int ODD_FOURTH_BITS = 17;

  logic signed [ODD_BITS-1:0] odd_next;
  logic signed [ODD_X3_BITS-1:0] odd_x3_next;
  logic signed [ODD_SQ_BITS-1:0] odd_sq_next;
  logic signed [ODD_SQ_X3_BITS-1:0] odd_sq_x3_next;
  logic signed [ODD_CUBE_BITS-1:0] odd_cube_next;
  logic signed [ODD_FOURTH_BITS-1:0] odd_fourth_next;

  function automatic int odd_center(int group);
    return 2 * group - (GROUPS - 1);
  endfunction

  always_comb begin
    odd_next = '0;
    odd_x3_next = '0;
    odd_sq_next = '0;
    odd_sq_x3_next = '0;
    odd_cube_next = '0;
    odd_fourth_next = '0;
    for (int group = 0; group < GROUPS; group++) begin
      if (input_group == 4'(group)) begin
        odd_next = ODD_BITS'(odd_center(group));
        odd_x3_next = ODD_X3_BITS'(3 * odd_center(group));
        odd_sq_next = ODD_SQ_BITS'(power(odd_center(group), 2));
        odd_sq_x3_next = ODD_SQ_X3_BITS'(3 * power(odd_center(group), 2));
        odd_cube_next = ODD_CUBE_BITS'(power(odd_center(group), 3));
        odd_fourth_next = ODD_FOURTH_BITS'(power(odd_center(group), 4));
      end
    end
  end

  logic signed [ODD_BITS-1:0] odd;
  logic signed [ODD_X3_BITS-1:0] odd_x3;
  logic signed [ODD_SQ_BITS-1:0] odd_sq;
  logic signed [ODD_SQ_X3_BITS-1:0] odd_sq_x3;
  logic signed [ODD_CUBE_BITS-1:0] odd_cube;
  logic signed [ODD_FOURTH_BITS-1:0] odd_fourth;

  always_ff @(posedge unit_clk) begin
    odd <= odd_next;
    odd_x3 <= odd_x3_next;
    odd_sq <= odd_sq_next;
    odd_sq_x3 <= odd_sq_x3_next;
    odd_cube <= odd_cube_next;
    odd_fourth <= odd_fourth_next;
  end

  logic signed [CENTER_BITS-1:0] center;
  logic signed [CENTER_X2_BITS-1:0] center_x2;
  logic signed [CENTER_X3_BITS-1:0] center_x3;
  logic signed [CENTER_X4_BITS-1:0] center_x4;
  logic signed [CENTER_SQ_BITS-1:0] center_sq;
  logic signed [CENTER_SQ_X3_BITS-1:0] center_sq_x3;
  logic signed [CENTER_SQ_X6_BITS-1:0] center_sq_x6;
  logic signed [CENTER_CUBE_BITS-1:0] center_cube;
  logic signed [CENTER_CUBE_X4_BITS-1:0] center_cube_x4;
  logic signed [CENTER_FOURTH_BITS-1:0] center_fourth;

  assign center = CENTER_BITS'(odd) <<< CENTER_SHIFT;
  assign center_x2 = CENTER_X2_BITS'(odd) <<< (CENTER_SHIFT + 1);
  assign center_x3 = CENTER_X3_BITS'(odd_x3) <<< CENTER_SHIFT;
  assign center_x4 = CENTER_X4_BITS'(odd) <<< (CENTER_SHIFT + 2);
  assign center_sq = CENTER_SQ_BITS'(odd_sq) <<< (2 * CENTER_SHIFT);
  assign center_sq_x3 = CENTER_SQ_X3_BITS'(odd_sq_x3) <<< (2 * CENTER_SHIFT);
  assign center_sq_x6 = CENTER_SQ_X6_BITS'(odd_sq_x3) <<< (2 * CENTER_SHIFT + 1);
  assign center_cube = CENTER_CUBE_BITS'(odd_cube) <<< (3 * CENTER_SHIFT);
  assign center_cube_x4 = CENTER_CUBE_X4_BITS'(odd_cube) <<< (3 * CENTER_SHIFT + 2);
  assign center_fourth = CENTER_FOURTH_BITS'(odd_fourth) <<< (4 * CENTER_SHIFT);

  // Group terms, exact modulo each field's width
  logic signed [S0_BITS-1:0] s0_next;
  logic signed [S1_BITS-1:0] s1_next;
  logic signed [S2_BITS-1:0] s2_next;
  logic signed [S3_BITS-1:0] s3_next;
  logic signed [S4_BITS-1:0] s4_next;
  logic signed [T0_BITS-1:0] t0_next;
  logic signed [T1_BITS-1:0] t1_next;
  logic signed [T2_BITS-1:0] t2_next;
  logic signed [Z0_BITS:0] z0_signed;
  logic signed [Z2_BITS:0] z2_signed;
  logic signed [Z4_BITS:0] z4_signed;
  logic signed [Y0_BITS:0] y0_signed;
  logic signed [Y2_BITS:0] y2_signed;

  assign z0_signed = $signed({1'b0, z0});
  assign z2_signed = $signed({1'b0, z2});
  assign z4_signed = $signed({1'b0, z4});
  assign y0_signed = $signed({1'b0, y0});
  assign y2_signed = $signed({1'b0, y2});

  assign s0_next = S0_BITS'(z0_signed);
  assign s1_next = S1_BITS'(z1) + z0_signed * center;
  assign s2_next = S2_BITS'(z2_signed) + z1 * center_x2 + z0_signed * center_sq;
  assign s3_next = S3_BITS'(z3) + z2_signed * center_x3 + z1 * center_sq_x3 + z0_signed * center_cube;
  assign s4_next = S4_BITS'(z4_signed) + z3 * center_x4 + z2_signed * center_sq_x6 + z1 * center_cube_x4
                 + z0_signed * center_fourth;
  assign t0_next = T0_BITS'(y0_signed);
  assign t1_next = T1_BITS'(y1) + y0_signed * center;
  assign t2_next = T2_BITS'(y2_signed) + y1 * center_x2 + y0_signed * center_sq;

  logic [FIELD_BITS-1:0] group_terms;
  logic term_first;
  logic [5:0] term_row;
  logic term_row_last;

  always_ff @(posedge unit_clk) begin
    group_terms <= {t2_next, t1_next, t0_next, s4_next, s3_next, s2_next, s1_next, s0_next};
    term_first <= sum_group == '0;
    term_row <= sum_row;
    term_row_last <= sum_row_last;
  end

  // Row accumulation
  localparam int FIELDS = 8;
  localparam int FIELD_WIDTH [FIELDS] = '{S0_BITS, S1_BITS, S2_BITS, S3_BITS, S4_BITS, T0_BITS, T1_BITS, T2_BITS};

  function automatic int field_offset(int field);
    int offset = 0;
    for (int index = 0; index < field; index++) begin
      offset += FIELD_WIDTH[index];
    end
    return offset;
  endfunction

  logic [FIELD_BITS-1:0] row_sums;

  for (genvar field = 0; field < FIELDS; field++) begin : g_field
    localparam int LOW = field_offset(field);
    localparam int WIDTH = FIELD_WIDTH[field];

    logic [WIDTH-1:0] sum;
    logic [WIDTH-1:0] previous;

    assign previous = term_first ? '0 : sum;

    always_ff @(posedge unit_clk) begin
      if (term_valid) begin
        sum <= previous + group_terms[LOW +: WIDTH];
      end
    end

    assign row_sums[LOW +: WIDTH] = sum;
  end

  // Stage valids and the write request
  logic [5:0] write_row;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      sum_valid <= 1'b0;
      term_valid <= 1'b0;
      write_request <= 1'b0;
      row_written <= 1'b0;
      row_written_y <= '0;
    end else begin
      input_valid <= moment_valid;
      sum_valid <= input_valid;
      term_valid <= sum_valid;
      write_request <= term_valid & term_row_last;
      row_written <= write_request;
      row_written_y <= write_row;
    end
  end

  always_ff @(posedge unit_clk) begin
    write_row <= term_row;
  end

  // Port arbitration, writes first
  logic [5:0] pending_row;
  logic memory_enable;
  logic [5:0] memory_address;

  assign memory_enable = write_request | read_pending | ps_read;
  assign read_served = ~write_request & (read_pending | ps_read);

  always_comb begin
    if (write_request) begin
      memory_address = write_row;
    end else if (read_pending) begin
      memory_address = pending_row;
    end else begin
      memory_address = ps_read_row;
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_capture <= 1'b0;
      ps_read_valid <= 1'b0;
    end else begin
      read_pending <= write_request ? (read_pending | ps_read) : (read_pending & ps_read);
      read_capture <= read_served;
      ps_read_valid <= read_capture;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (ps_read & (write_request | read_pending)) begin
      pending_row <= ps_read_row;
    end
  end

  // Partial-sum memories
  logic [RECORD_BITS-1:0] record;

  assign record = {(RECORD_BITS-FIELD_BITS)'(0), row_sums};

  sdd_sram_64x64 u_ps0 (
    .clk(unit_clk),
    .enable(memory_enable),
    .write(write_request),
    .address(memory_address),
    .write_data(record[63:0]),
    .read_data(ps_read_record[63:0])
  );

  sdd_sram_64x64 u_ps1 (
    .clk(unit_clk),
    .enable(memory_enable),
    .write(write_request),
    .address(memory_address),
    .write_data(record[127:64]),
    .read_data(ps_read_record[127:64])
  );

  sdd_sram_64x64 u_ps2 (
    .clk(unit_clk),
    .enable(memory_enable),
    .write(write_request),
    .address(memory_address),
    .write_data(record[191:128]),
    .read_data(ps_read_record[191:128])
  );

  sdd_sram_64x64 u_ps3 (
    .clk(unit_clk),
    .enable(memory_enable),
    .write(write_request),
    .address(memory_address),
    .write_data(record[255:192]),
    .read_data(ps_read_record[255:192])
  );

  sdd_sram_64x64 u_ps4 (
    .clk(unit_clk),
    .enable(memory_enable),
    .write(write_request),
    .address(memory_address),
    .write_data(record[319:256]),
    .read_data(ps_read_record[319:256])
  );

endmodule

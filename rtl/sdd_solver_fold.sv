// Fold of a pass's row records into the 21 sums M(a,b) and R(a,b), seven bits a cycle
// A record is loaded into eight field registers, which shift out one sign-extended
// digit a cycle, low digit first, for eight cycles. Each field's digits run through
// a chain of digit multipliers by the row's yc, one cycle per link, so chain level b
// carries S_a yc^b or T_a yc^b. Every sum is a ring of digits that adds one term
// digit a cycle and is back in place after its last digit. Words are modulo 2^56,
// which is exact since no sum or product reaches 2^55.
module sdd_solver_fold
  import sdd_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic clear,
  input  logic load,
  input  logic [5:0] row,
  // Bits 319:260 of a record are zero
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [RECORD_BITS-1:0] record,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [4:0] select,
  output logic [55:0] sum,
  output logic busy
);

  // Record fields S0 to S4, T0 to T2
  localparam int FIELD_LOW [8] = '{0, 17, 40, 68, 103, 143, 176, 215};
  localparam int FIELD_WIDTH [8] = '{17, 23, 28, 35, 40, 33, 39, 45};

  // The 21 sums in the converter's order: field, power of yc, the sum one power
  // lower in the same chain, and ring digits for the full-scale extremes
  localparam int SUM_FIELD [21] = '{0, 1, 0, 2, 1, 0, 3, 2, 1, 0, 4, 3, 2, 1, 0, 5, 6, 5, 7, 6, 5};
  localparam int SUM_LEVEL [21] = '{0, 0, 1, 0, 1, 2, 0, 1, 2, 3, 0, 1, 2, 3, 4, 0, 0, 1, 0, 1, 2};
  localparam int SUM_PARENT [21] = '{0, 0, 0, 0, 1, 2, 0, 3, 4, 5, 0, 6, 7, 8, 9, 0, 0, 15, 0, 16, 17};
  localparam int SUM_DIGITS [21] = '{4, 5, 5, 5, 5, 5, 6, 6, 6, 6, 7, 7, 7, 7, 7, 6, 7, 7, 8, 7, 8};

  // Level 0 digit count and the row's yc
  // Answers to row reads are at least 7 cycles apart, so a record can arrive
  // while the previous row still has its last digit to go. That digit is the
  // fields' sign, kept aside, and the new row starts one cycle later.
  logic [4:0] active;
  logic [4:0] first;
  logic [4:0] fresh;
  logic [2:0] index [5];
  logic [3:0] negative;
  logic [5:0] magnitude [4];
  logic waiting;
  logic last_digit;
  logic begin_row;
  logic pass_begins;

  assign begin_row = (load & ~(active[0] & (index[0] != 3'd7))) | (waiting & (index[0] == 3'd7));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active[0] <= 1'b0;
      first[0] <= 1'b0;
      last_digit <= 1'b0;
      index[0] <= '0;
      waiting <= 1'b0;
    end else if (load | active[0] | waiting) begin
      active[0] <= begin_row | (active[0] & (index[0] != 3'd7));
      first[0] <= begin_row;
      last_digit <= ~begin_row & (index[0] == 3'd6);
      index[0] <= begin_row ? 3'd0 : index[0] + 3'd1;
      waiting <= load & ~begin_row;
    end
  end

  // The first row of a pass replaces the sums instead of adding to them
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_begins <= 1'b0;
    end else if (clear | begin_row) begin
      pass_begins <= clear;
    end
  end

  // yc = 2 row - 63 as sign and magnitude, taken when the row begins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      negative[0] <= 1'b0;
      magnitude[0] <= '0;
      fresh[0] <= 1'b0;
    end else if (begin_row) begin
      negative[0] <= ~row[5];
      magnitude[0] <= {row[4:0] ^ {5{~row[5]}}, 1'b1};
      fresh[0] <= pass_begins;
    end
  end

  // Each chain level runs one cycle behind the one below
  for (genvar level = 1; level < 5; level++) begin : g_level
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        active[level] <= 1'b0;
      end else begin
        active[level] <= active[level-1];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        first[level] <= 1'b0;
        fresh[level] <= 1'b0;
        index[level] <= '0;
      end else if (active[level-1]) begin
        first[level] <= first[level-1];
        fresh[level] <= fresh[level-1];
        index[level] <= index[level-1];
      end
    end

    // The top level only adds, so its yc is not kept
    if (level < 4) begin : g_yc
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          negative[level] <= 1'b0;
          magnitude[level] <= '0;
        end else if (active[level-1]) begin
          negative[level] <= negative[level-1];
          magnitude[level] <= magnitude[level-1];
        end
      end
    end
  end

  assign busy = (|active) | waiting;

  // Field registers, shifted for digits 0 to 6
  logic [6:0] field_digit [8];
  logic shift;

  assign shift = active[0] & (index[0] != 3'd7) & ~load;

  for (genvar field = 0; field < 8; field++) begin : g_field
    localparam int WIDTH = FIELD_WIDTH[field];
    logic [WIDTH-1:0] value;
    logic fill;
    logic last_fill;

    // S0 is unsigned, the others two's complement
    assign fill = (field != 0) & value[WIDTH-1];
    assign field_digit[field] = last_digit ? {7{last_fill}} : value[6:0];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else if (load | shift) begin
        value <= load ? record[FIELD_LOW[field] +: WIDTH] : {{7{fill}}, value[WIDTH-1:7]};
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        last_fill <= 1'b0;
      end else if (active[0] & (index[0] == 3'd6)) begin
        last_fill <= fill;
      end
    end
  end

  // Digit streams of the 21 terms, the chain multipliers and the rings
  logic [6:0] stream [21];
  logic [55:0] selected [21];
  logic [20:0] selected_sign;
  logic [5:0] selected_width [21];

  for (genvar term = 0; term < 21; term++) begin : g_term
    localparam int LEVEL = SUM_LEVEL[term];
    localparam int DIGITS = SUM_DIGITS[term];
    logic [7*DIGITS-1:0] ring;
    logic chosen;

    if (LEVEL == 0) begin : g_field_digit
      assign stream[term] = field_digit[SUM_FIELD[term]];
    end else begin : g_link
      sdd_solver_digit_multiplier u_multiplier (
        .clk(clk),
        .rst_n(rst_n),
        .step(active[LEVEL-1]),
        .first(first[LEVEL-1]),
        .negative(negative[LEVEL-1]),
        .magnitude(magnitude[LEVEL-1]),
        .digit(stream[SUM_PARENT[term]]),
        .product(stream[term])
      );
    end

    sdd_solver_ring #(
      .DIGITS(DIGITS)
    ) u_ring (
      .clk(clk),
      .rst_n(rst_n),
      .step(active[LEVEL] & ({1'b0, index[LEVEL]} < 4'(DIGITS))),
      .first(first[LEVEL]),
      .fresh(fresh[LEVEL]),
      .term(stream[term]),
      .value(ring)
    );

    assign chosen = select == 5'(term);
    assign selected[term] = chosen ? 56'(ring) : '0;
    assign selected_sign[term] = chosen & ring[7*DIGITS-1];
    assign selected_width[term] = chosen ? 6'(7 * DIGITS) : '0;
  end

  // Readout for the converter: the selected ring, sign-extended above its width
  logic [55:0] raw;
  logic [5:0] width;
  logic [55:0] below_width;

  always_comb begin
    raw = '0;
    width = '0;
    for (int term = 0; term < 21; term++) begin
      raw = raw | selected[term];
      width = width | selected_width[term];
    end
  end

  assign below_width = (56'd1 << width) - 56'd1;
  assign sum = raw | ({56{|selected_sign}} & ~below_width);

endmodule

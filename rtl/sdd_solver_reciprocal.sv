// Reciprocal of a pivot: seed table, the registers of the fourth-order step, and
// the two reciprocal registers that alternate from pivot to pivot
module sdd_solver_reciprocal (
  input  logic clk,
  input  logic rst_n,
  input  logic seed,
  input  logic [44:0] pivot,
  input  logic product_a,
  input  logic product_b,
  input  logic product_c,
  input  logic [31:0] product,
  input  logic select,
  output logic [31:0] mantissa,
  output logic [31:0] estimate,
  output logic [31:0] complement,
  output logic [44:0] bypass,
  output logic [44:0] reciprocal
);

  // Seed table: nine bits below the leading one of 1/(1 + (i + 1)/256), rounded down
  typedef logic [8:0] seed_table_t [256];

  function automatic seed_table_t seed_values();
    seed_table_t table_values;
    for (int index = 0; index < 256; index++) begin
      table_values[index] = 9'((262144 / (257 + index)) - 512);
    end
    return table_values;
  endfunction

  localparam seed_table_t SEEDS = seed_values();

  logic sign;
  logic [11:0] exponent;
  logic [31:0] t;
  logic [31:0] next_estimate;
  logic [44:0] held [2];
  logic parity;

  // Pivot and seed
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sign <= 1'b0;
      exponent <= '0;
      mantissa <= '0;
    end else if (seed) begin
      sign <= pivot[44];
      exponent <= pivot[43:32];
      mantissa <= pivot[31:0];
    end
  end

  // x0, then x1 = x0 + x0 u, then the result x1 + x1 u2
  assign next_estimate = estimate + product;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      estimate <= '0;
    end else if (seed | product_b) begin
      estimate <= seed ? {1'b1, SEEDS[pivot[30:23]], 22'd0} : next_estimate;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      t <= '0;
    end else if (product_a) begin
      t <= product;
    end
  end

  assign complement = ~t;
  assign bypass = {sign, 12'd0 - exponent - 12'd1, next_estimate};

  // Reciprocal registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parity <= 1'b0;
    end else if (product_c) begin
      parity <= ~parity;
    end
  end

  for (genvar index = 0; index < 2; index++) begin : g_held
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        held[index] <= '0;
      end else if (product_c & (parity == 1'(index))) begin
        held[index] <= bypass;
      end
    end
  end

  assign reciprocal = held[select];

endmodule

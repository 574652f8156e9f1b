// Rubavu-SDD shared constants and the pixel-group tag
package sdd_pkg;

  // Lane count, 4 or 8
  localparam int LANES = 4;
  localparam int GROUPS = 64 / LANES;
  localparam int GROUP_BITS = $clog2(GROUPS);

  // Cycles from read_valid to pixel_valid in the tile store
  localparam int TB_READ_LATENCY = 4;

  // Pass numbers as carried in the tag
  localparam logic [1:0] PASS_FIT1 = 2'd0;
  localparam logic [1:0] PASS_FIT2 = 2'd1;
  localparam logic [1:0] PASS_FIT3 = 2'd2;
  localparam logic [1:0] PASS_FINAL = 2'd3;

  typedef struct packed {
    logic [1:0] pass;
    logic [5:0] y;
    logic [3:0] group;
    logic row_last;
    logic pass_last;
  } pixel_tag_t;

  // Fixed-point coefficients, Q19.20
  localparam int COEF_BITS = 40;
  localparam int COEF_FRACTION = 20;

  // Row record layout in the partial-sum memories
  localparam int RECORD_BITS = 320;

endpackage

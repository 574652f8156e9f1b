// Word widths of the row surface, the lanes and the moment reducer
package sdd_lane_pkg;

  // Row surface
  localparam int YC_PRODUCT_BITS = 46;
  localparam int YC2_PRODUCT_BITS = 52;
  localparam int A0_BITS = 52;
  localparam int A1_BITS = 46;
  localparam int A2_BITS = 40;

  // Residual in Q.20
  localparam int XC_PRODUCT_BITS = 52;
  localparam int XC2_PRODUCT_BITS = 52;
  localparam int BASE_BITS = 52;
  localparam int RQ_BITS = 54;
  localparam int R_BITS = 18;

  // Tukey weight
  localparam int SCALED_BITS = 26;
  localparam int T_BITS = 10;
  localparam int U_BITS = 10;
  localparam int V_BITS = 11;
  localparam int W_BITS = 11;
  localparam int WH_BITS = 26;

  // Lane output, weighted height above the weight
  localparam int MOMENT_BITS = W_BITS + WH_BITS;

  // Lane sums in the reducer, Z over w and Y over w h
  localparam int Z0_BITS = 14;
  localparam int Z1_BITS = 16;
  localparam int Z2_BITS = 18;
  localparam int Z3_BITS = 20;
  localparam int Z4_BITS = 23;
  localparam int Y0_BITS = 29;
  localparam int Y1_BITS = 31;
  localparam int Y2_BITS = 34;

  // Group center m and its binomial multiples, for m up to 60
  localparam int CENTER_BITS = 7;
  localparam int CENTER_X2_BITS = 8;
  localparam int CENTER_X3_BITS = 9;
  localparam int CENTER_X4_BITS = 9;
  localparam int CENTER_SQ_BITS = 13;
  localparam int CENTER_SQ_X3_BITS = 15;
  localparam int CENTER_SQ_X6_BITS = 16;
  localparam int CENTER_CUBE_BITS = 19;
  localparam int CENTER_CUBE_X4_BITS = 21;
  localparam int CENTER_FOURTH_BITS = 25;

  // Row record fields
  localparam int S0_BITS = 17;
  localparam int S1_BITS = 23;
  localparam int S2_BITS = 28;
  localparam int S3_BITS = 35;
  localparam int S4_BITS = 40;
  localparam int T0_BITS = 33;
  localparam int T1_BITS = 39;
  localparam int T2_BITS = 45;
  localparam int FIELD_BITS = 260;

endpackage

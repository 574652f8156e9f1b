// Region statistics bundle of the labeler and the operations on it
package sdd_labeler_pkg;

  import sdd_pkg::*;

  localparam int PAIRS = LANES / 2;
  localparam int SLOTS = 32;
  localparam int SLOT_BITS = 5;
  localparam int PEAK_BITS = 18;

  // Queue depths
  localparam int EQ_DEPTH = 32;

  // Region table: the 32 regions that can be open after a group, and the
  // entries that a group frees only at its end (see the labeler section)
  localparam int ENTRIES = SLOTS + PAIRS;
  localparam int INDEX_BITS = $clog2(ENTRIES);

  // The peak is kept as a key, the low 17 bits of r (inverted when r is
  // negative, which gives |r| - 1) above the sign. The larger key is the
  // larger magnitude, a positive value wins a tie, and no carry chain is
  // needed either way.
  typedef struct packed {
    logic [12:0] area;
    logic [5:0] x_min;
    logic [5:0] x_max;
    logic [5:0] y_min;
    logic pit;
    logic bump;
    logic strong_flag;
    logic [PEAK_BITS-1:0] peak;
  } bundle_t;

  // Empty bundle, the identity of combine
  localparam bundle_t BUNDLE_EMPTY = '{
    area: 13'd0,
    x_min: 6'd63,
    x_max: 6'd0,
    y_min: 6'd63,
    pit: 1'b0,
    bump: 1'b0,
    strong_flag: 1'b0,
    peak: '0
  };

  // Per pair of columns of a group: flags and peak key of its defect pixels
  typedef struct packed {
    logic strong_flag;
    logic pit;
    logic bump;
    logic [PEAK_BITS-1:0] peak;
  } pair_stats_t;

  localparam int PAIR_STATS_BITS = $bits(pair_stats_t);

  // Region record as it leaves in the trailer, and the strong flag
  typedef struct packed {
    logic strong_flag;
    logic [63:0] record;
  } region_record_t;

  function automatic bundle_t combine(bundle_t a, bundle_t b);
    bundle_t sum;
    sum.area = a.area + b.area;
    sum.x_min = a.x_min < b.x_min ? a.x_min : b.x_min;
    sum.x_max = a.x_max > b.x_max ? a.x_max : b.x_max;
    sum.y_min = a.y_min < b.y_min ? a.y_min : b.y_min;
    sum.pit = a.pit | b.pit;
    sum.bump = a.bump | b.bump;
    sum.strong_flag = a.strong_flag | b.strong_flag;
    sum.peak = a.peak > b.peak ? a.peak : b.peak;
    return sum;
  endfunction

  function automatic logic [PEAK_BITS-1:0] peak_key(logic [17:0] r);
    return {r[16:0] ^ {17{r[17]}}, r[17]};
  endfunction

  function automatic logic [17:0] peak_value(logic [PEAK_BITS-1:0] key);
    return {key[0], key[17:1] ^ {17{key[0]}}};
  endfunction

  function automatic region_record_t make_record(bundle_t b, logic [5:0] y_max);
    region_record_t out;
    out.strong_flag = b.strong_flag;
    out.record = {7'd0, peak_value(b.peak), b.bump, b.pit, y_max, b.y_min, b.x_max, b.x_min, b.area};
    return out;
  endfunction

endpackage

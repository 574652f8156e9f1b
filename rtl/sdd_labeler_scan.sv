// Segmented sums of a group's bundles where runs end and at the right edge.
// Each column pair holds at most one bundle, so the scan runs over the pairs
// and looks at the columns only to find where segments restart. The sum for
// an output column is that of the last pair whose bundle lies at or before
// it, when no segment restarts in between.
module sdd_labeler_scan
  import sdd_pkg::*;
  import sdd_labeler_pkg::*;
(
  input  bundle_t [PAIRS-1:0] items,
  input  logic [PAIRS-1:0] present,
  input  logic [PAIRS-1:0] odd,
  input  logic [LANES-1:0] restart_after,
  input  logic [PAIRS-1:0] output_odd,
  output bundle_t [PAIRS:0] sums
);

  localparam int LEVELS = $clog2(PAIRS);

  // Column of each pair's bundle; an empty pair counts at its odd column
  logic [PAIRS-1:0] column_odd;
  logic [PAIRS-1:0] segment_start;

  always_comb begin
    for (int k = 0; k < PAIRS; k++) begin
      column_odd[k] = !present[k] || odd[k];
    end
    for (int k = 0; k < PAIRS; k++) begin
      if (k == 0) begin
        segment_start[k] = 1'b1;
      end else begin
        // Restarts after a column from the last pair's bundle up to this one
        segment_start[k] = restart_after[2 * k - 1] || (!column_odd[k - 1] && restart_after[2 * k - 2])
          || (column_odd[k] && restart_after[2 * k]);
      end
    end
  end

  bundle_t [PAIRS-1:0] value [LEVELS+1];
  logic [PAIRS-1:0] started [LEVELS+1];

  always_comb begin
    for (int k = 0; k < PAIRS; k++) begin
      value[0][k] = present[k] ? items[k] : BUNDLE_EMPTY;
    end
    started[0] = segment_start;
    for (int level = 0; level < LEVELS; level++) begin
      for (int k = 0; k < PAIRS; k++) begin
        if (k >= (1 << level) && !started[level][k]) begin
          value[level + 1][k] = combine(value[level][k - (1 << level)], value[level][k]);
          started[level + 1][k] = started[level][k - (1 << level)];
        end else begin
          value[level + 1][k] = value[level][k];
          started[level + 1][k] = started[level][k];
        end
      end
    end
  end

  // Outputs at column 2m + output_odd[m], and at the last column
  always_comb begin
    for (int m = 0; m < PAIRS; m++) begin
      if (output_odd[m] || !column_odd[m]) begin
        // The pair's own bundle lies at or before the output column
        sums[m] = output_odd[m] && !column_odd[m] && restart_after[2 * m] ? BUNDLE_EMPTY : value[LEVELS][m];
      end else if (m > 0) begin
        // Output at the even column, before the pair's bundle
        sums[m] = restart_after[2 * m - 1] || (!column_odd[m - 1] && restart_after[2 * m - 2])
          ? BUNDLE_EMPTY : value[LEVELS][m - 1];
      end else begin
        sums[m] = BUNDLE_EMPTY;
      end
    end
    sums[PAIRS] = !column_odd[PAIRS - 1] && restart_after[LANES - 2] ? BUNDLE_EMPTY : value[LEVELS][PAIRS - 1];
  end

endmodule

// Segmented inclusive scan of bundles over the columns of a group
module sdd_labeler_scan
  import sdd_pkg::*;
  import sdd_labeler_pkg::*;
(
  input  bundle_t [LANES-1:0] items,
  input  logic [LANES-1:0] segment_start,
  output bundle_t [LANES-1:0] sums
);

  localparam int LEVELS = $clog2(LANES);

  bundle_t [LANES-1:0] value [LEVELS+1];
  logic [LANES-1:0] started [LEVELS+1];

  always_comb begin
    value[0] = items;
    started[0] = segment_start;
    for (int level = 0; level < LEVELS; level++) begin
      for (int i = 0; i < LANES; i++) begin
        if (i >= (1 << level) && !started[level][i]) begin
          value[level + 1][i] = combine(value[level][i - (1 << level)], value[level][i]);
          started[level + 1][i] = started[level][i - (1 << level)];
        end else begin
          value[level + 1][i] = value[level][i];
          started[level + 1][i] = started[level][i];
        end
      end
    end
    sums = value[LEVELS];
  end

endmodule

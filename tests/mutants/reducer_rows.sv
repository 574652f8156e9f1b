// Reducer in functional mode, as the solver reads it
module reducer_rows
  import sdd_pkg::*;
  import sdd_lane_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic moment_valid,
  input  pixel_tag_t moment_tag,
  input  logic [LANES*MOMENT_BITS-1:0] moment_terms,
  output logic row_written,
  output logic [5:0] row_written_row,
  input  logic ps_read,
  input  logic [5:0] ps_read_row,
  output logic ps_read_valid,
  output logic [RECORD_BITS-1:0] ps_read_record
);

  logic [5:0] row_written_y;

  sdd_moment_reduce u_reduce (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(1'b0),
    .moment_valid(moment_valid),
    .moment_tag(moment_tag),
    .moment_terms(moment_terms),
    .row_written(row_written),
    .row_written_y(row_written_y),
    .ps_read(ps_read),
    .ps_read_row(ps_read_row),
    .ps_read_valid(ps_read_valid),
    .ps_read_record(ps_read_record)
  );

  // The solver loads the row number only while row_written is high
  assign row_written_row = row_written_y & {6{row_written}};

endmodule

// Upper region-statistics bank of one set, written as the labeler writes it
module rs_bank (
  input  logic clk,
  input  logic enable,
  input  logic write,
  input  logic [7:0] address,
  input  logic strong_flag,
  input  logic [8:0] record_high,
  output logic [16:0] read_high
);

  logic [47:0] read_data;

  sdd_sram_256x48 u_rs (
    .clk(clk),
    .enable(enable),
    .write(write),
    .address(address),
    // Record bits 63:48 in 15:0, of which make_record holds 63:57 at zero
    .write_data({31'd0, strong_flag, 7'd0, record_high}),
    .read_data(read_data)
  );

  assign read_high = read_data[16:0];

endmodule

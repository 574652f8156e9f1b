// Output unit behind the core reset synchronizer, in functional mode
module output_events (
  input  logic clk,
  input  logic core_rst_n,

  input  logic in_valid,
  output logic in_ready,
  input  logic [63:0] in_data,
  input  logic in_user,
  input  logic in_last,

  output logic [63:0] m_axis_tdata,
  output logic m_axis_tvalid,
  input  logic m_axis_tready,
  output logic m_axis_tlast,
  output logic m_axis_tuser,

  output logic labels_done,
  output logic [2:0] events
);

  logic rst_n;
  logic rst_n_ahead;
  logic event_tile_done;
  logic event_label_overflow;
  logic event_fit_fallback;

  sdd_reset_sync u_core_reset_sync (
    .clk(clk),
    .rst_n_in(core_rst_n),
    .test_mode(1'b0),
    .rst_n_ahead(rst_n_ahead),
    .rst_n_out(rst_n)
  );

  sdd_output u_output (
    .clk(clk),
    .rst_n(rst_n),
    .port_rst_n(rst_n_ahead),
    .test_enable(1'b0),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .in_user(in_user),
    .in_last(in_last),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .labels_done(labels_done),
    .pending(),
    .event_tile_done(event_tile_done),
    .event_label_overflow(event_label_overflow),
    .event_fit_fallback(event_fit_fallback)
  );

  // The events count only while the core reset is released, because the
  // register file takes them into flops that the same reset holds cleared
  assign events = {event_fit_fallback, event_label_overflow, event_tile_done} & {3{rst_n}};

endmodule

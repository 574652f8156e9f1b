// Rubavu-SDD surface defect detector
module rubavu_sdd
  import sdd_pkg::*;
  import sdd_lane_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic s_axil_aresetn,
  output logic s_axil_aclk,

  input  logic [63:0] s_axis_tdata,
  input  logic s_axis_tvalid,
  output logic s_axis_tready,
  input  logic s_axis_tlast,

  output logic [63:0] m_axis_tdata,
  output logic m_axis_tvalid,
  input  logic m_axis_tready,
  output logic m_axis_tlast,
  output logic m_axis_tuser,

  input  logic [11:0] s_axil_awaddr,
  input  logic [2:0] s_axil_awprot,
  input  logic s_axil_awvalid,
  output logic s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0] s_axil_wstrb,
  input  logic s_axil_wvalid,
  output logic s_axil_wready,
  output logic [1:0] s_axil_bresp,
  output logic s_axil_bvalid,
  input  logic s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic [2:0] s_axil_arprot,
  input  logic s_axil_arvalid,
  output logic s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0] s_axil_rresp,
  output logic s_axil_rvalid,
  input  logic s_axil_rready,
  output logic irq,

  input  logic test_mode,
  input  logic scan_en,
  // The scan chains are stitched into these ports by the layout flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  logic test_enable;
  logic axi_clk;
  // Core reset, one copy for each unit
  localparam int RESET_LOADER = 0;
  localparam int RESET_STORE = 1;
  localparam int RESET_SEQUENCER = 2;
  localparam int RESET_SURFACE = 3;
  localparam int RESET_REDUCE = 4;
  localparam int RESET_SOLVER = 5;
  localparam int RESET_LABELER = 6;
  localparam int RESET_OUTPUT = 7;
  localparam int RESET_REGS = 8;
  localparam int RESET_LANE = 9;
  localparam int UNIT_RESETS = RESET_LANE + LANES;

  logic [UNIT_RESETS-1:0] core_rst_n_sync;
  logic core_rst_n_ahead;
  logic axi_rst_n_sync;
  logic axi_rst_n_ahead;
  logic input_port_rst_n;
  logic accept_enable;

  // Control
  logic ctrl_enable;
  logic [15:0] tukey_cutoff;
  logic [15:0] depth_weak;
  logic [15:0] depth_strong;
  logic [15:0] height_weak;
  logic [15:0] height_strong;
  logic control_reset_active;

  // Loader and tile store
  logic write_valid;
  logic write_set;
  logic [9:0] write_beat;
  logic [63:0] write_data;
  logic tile_waiting;
  logic engine_free;
  logic tile_loaded;
  logic tile_set;
  logic malformed;

  logic read_valid;
  logic read_set;
  pixel_tag_t read_tag;
  logic pixel_valid;
  pixel_tag_t pixel_tag;
  logic [16*LANES-1:0] pixel_data;

  // Sequencer
  logic pass_start;
  logic [1:0] pass;
  logic tile_begin;
  logic [15:0] tile_number;
  logic tile_fallback;
  logic [15:0] snapshot_cutoff;
  logic [15:0] snapshot_depth_weak;
  logic [15:0] snapshot_depth_strong;
  logic [15:0] snapshot_height_weak;
  logic [15:0] snapshot_height_strong;
  logic [26:0] tukey_k;
  logic sequencer_busy;

  // Fit
  logic [A0_BITS-1:0] a0;
  logic [A1_BITS-1:0] a1;
  logic [A2_BITS-1:0] a2;
  logic [LANES*MOMENT_BITS-1:0] moment_terms;
  // Lanes above 0 leave their valid and tag open
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LANES-1:0] moment_valid;
  pixel_tag_t moment_tag [LANES];
  logic [LANES-1:0] class_valid;
  pixel_tag_t class_tag [LANES];
  /* verilator lint_on UNUSEDSIGNAL */
  logic row_written;
  logic [5:0] row_written_y;
  logic ps_read;
  logic [5:0] ps_read_row;
  logic ps_read_valid;
  logic [RECORD_BITS-1:0] ps_read_record;
  logic [6*COEF_BITS-1:0] coefficients;
  logic solve_done;
  logic fallback;
  logic [8:0] solve_cycles;

  // Final pass and output
  logic [LANES*22-1:0] classes;
  logic final_ready;
  logic label_valid;
  logic label_ready;
  logic [63:0] label_data;
  logic label_user;
  logic label_last;
  logic labeler_busy;
  logic output_pending;
  logic labels_done;
  logic event_tile_done;
  logic event_label_overflow;
  logic event_fit_fallback;

  assign test_enable = test_mode | scan_en;
  assign scan_out = '0;

  // Clocks and resets
  sdd_clock_divider u_clock_divider (
    .core_clk(core_clk),
    .test_enable(test_enable),
    .axi_clk(axi_clk)
  );

  assign s_axil_aclk = axi_clk;

  sdd_reset_sync #(
    .COPIES(UNIT_RESETS)
  ) u_core_reset_sync (
    .clk(core_clk),
    .rst_n_in(core_rst_n),
    .test_mode(test_mode),
    .rst_n_ahead(core_rst_n_ahead),
    .rst_n_out(core_rst_n_sync)
  );

  sdd_reset_sync u_control_reset_sync (
    .clk(axi_clk),
    .rst_n_in(s_axil_aresetn),
    .test_mode(test_mode),
    .rst_n_ahead(axi_rst_n_ahead),
    .rst_n_out(axi_rst_n_sync)
  );

  // Control reset seen by the core
  // It rises a control cycle before the registers reset and falls with
  // their release, so the loader refuses the last beat of a tile before
  // CTRL.ENABLE and the configuration return to their reset values.
  assign control_reset_active = ~axi_rst_n_ahead | ~axi_rst_n_sync;
  assign accept_enable = ctrl_enable & ~control_reset_active;

  // Stream port resets
  // The port flops are cleared by the warnings, at the edge where a reset is
  // first seen, because a beat that transferred one edge later would be lost
  // in flops that the reset clears. The input stops for either reset.
  assign input_port_rst_n = core_rst_n_ahead & axi_rst_n_ahead;

  // Input
  sdd_tile_loader u_loader (
    .clk(core_clk),
    .rst_n(core_rst_n_sync[RESET_LOADER]),
    .port_rst_n(input_port_rst_n),
    .test_enable(test_enable),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .accept_enable(accept_enable),
    .write_valid(write_valid),
    .write_set(write_set),
    .write_beat(write_beat),
    .write_data(write_data),
    .tile_waiting(tile_waiting),
    .engine_free(engine_free),
    .tile_loaded(tile_loaded),
    .tile_set(tile_set),
    .malformed(malformed)
  );

  sdd_tile_store u_tile_store (
    .clk(core_clk),
    .rst_n(core_rst_n_sync[RESET_STORE]),
    .test_enable(test_enable),
    .write_valid(write_valid),
    .write_set(write_set),
    .write_beat(write_beat),
    .write_data(write_data),
    .read_valid(read_valid),
    .read_set(read_set),
    .read_tag(read_tag),
    .pixel_valid(pixel_valid),
    .pixel_tag(pixel_tag),
    .pixel_data(pixel_data)
  );

  sdd_sequencer u_sequencer (
    .clk(core_clk),
    .rst_n(core_rst_n_sync[RESET_SEQUENCER]),
    .test_enable(test_enable),
    .control_reset_active(control_reset_active),
    .tukey_cutoff(tukey_cutoff),
    .depth_weak(depth_weak),
    .depth_strong(depth_strong),
    .height_weak(height_weak),
    .height_strong(height_strong),
    .tile_waiting(tile_waiting),
    .tile_loaded(tile_loaded),
    .tile_set(tile_set),
    .engine_free(engine_free),
    .read_valid(read_valid),
    .read_set(read_set),
    .read_tag(read_tag),
    .pass_start(pass_start),
    .pass(pass),
    .solve_done(solve_done),
    .fallback(fallback),
    .final_ready(final_ready),
    .tile_begin(tile_begin),
    .tile_number(tile_number),
    .tile_fallback(tile_fallback),
    .snapshot_cutoff(snapshot_cutoff),
    .snapshot_depth_weak(snapshot_depth_weak),
    .snapshot_depth_strong(snapshot_depth_strong),
    .snapshot_height_weak(snapshot_height_weak),
    .snapshot_height_strong(snapshot_height_strong),
    .tukey_k(tukey_k),
    .labels_done(labels_done),
    .busy(sequencer_busy)
  );

  // Fit
  sdd_row_surface u_row_surface (
    .clk(core_clk),
    .rst_n(core_rst_n_sync[RESET_SURFACE]),
    .test_enable(test_enable),
    .read_valid(read_valid),
    .read_tag(read_tag),
    .coefficients(coefficients),
    .a0(a0),
    .a1(a1),
    .a2(a2)
  );

  // Every lane has the same latency, so lane 0's valid and tag stand for
  // all lanes and the others are left open.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    sdd_lane #(
      .LANE_INDEX(lane)
    ) u_lane (
      .clk(core_clk),
      .rst_n(core_rst_n_sync[RESET_LANE + lane]),
      .test_enable(test_enable),
      .pixel_valid(pixel_valid),
      .pixel_tag(pixel_tag),
      .sample(pixel_data[16*lane +: 16]),
      .a0(a0),
      .a1(a1),
      .a2(a2),
      .tukey_cutoff(snapshot_cutoff),
      .tukey_k(tukey_k),
      .depth_weak(snapshot_depth_weak),
      .depth_strong(snapshot_depth_strong),
      .height_weak(snapshot_height_weak),
      .height_strong(snapshot_height_strong),
      .moment_valid(moment_valid[lane]),
      .moment_tag(moment_tag[lane]),
      .moment_terms(moment_terms[MOMENT_BITS*lane +: MOMENT_BITS]),
      .class_valid(class_valid[lane]),
      .class_tag(class_tag[lane]),
      .class_bits(classes[22*lane +: 22])
    );
  end

  sdd_moment_reduce u_reduce (
    .clk(core_clk),
    .rst_n(core_rst_n_sync[RESET_REDUCE]),
    .test_enable(test_enable),
    .moment_valid(moment_valid[0]),
    .moment_tag(moment_tag[0]),
    .moment_terms(moment_terms),
    .row_written(row_written),
    .row_written_y(row_written_y),
    .ps_read(ps_read),
    .ps_read_row(ps_read_row),
    .ps_read_valid(ps_read_valid),
    .ps_read_record(ps_read_record)
  );

  sdd_solver u_solver (
    .clk(core_clk),
    .rst_n(core_rst_n_sync[RESET_SOLVER]),
    .test_enable(test_enable),
    .pass_start(pass_start),
    .pass(pass),
    .row_written(row_written),
    .row_written_y(row_written_y),
    .ps_read(ps_read),
    .ps_read_row(ps_read_row),
    .ps_read_valid(ps_read_valid),
    .ps_read_record(ps_read_record),
    .coefficients(coefficients),
    .solve_done(solve_done),
    .fallback(fallback),
    .solve_cycles(solve_cycles)
  );

  // Final pass and output
  sdd_labeler u_labeler (
    .clk(core_clk),
    .rst_n(core_rst_n_sync[RESET_LABELER]),
    .test_enable(test_enable),
    .class_valid(class_valid[0]),
    .class_tag(class_tag[0]),
    .classes(classes),
    .final_ready(final_ready),
    .tile_begin(tile_begin),
    .tile_number(tile_number),
    .tile_fallback(tile_fallback),
    .out_valid(label_valid),
    .out_ready(label_ready),
    .out_data(label_data),
    .out_user(label_user),
    .out_last(label_last),
    .busy(labeler_busy)
  );

  sdd_output u_output (
    .clk(core_clk),
    .rst_n(core_rst_n_sync[RESET_OUTPUT]),
    .port_rst_n(core_rst_n_ahead),
    .test_enable(test_enable),
    .in_valid(label_valid),
    .in_ready(label_ready),
    .in_data(label_data),
    .in_user(label_user),
    .in_last(label_last),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .labels_done(labels_done),
    .pending(output_pending),
    .event_tile_done(event_tile_done),
    .event_label_overflow(event_label_overflow),
    .event_fit_fallback(event_fit_fallback)
  );

  // Control
  sdd_axil_regs u_regs (
    .axi_clk(axi_clk),
    .axi_rst_n(axi_rst_n_sync),
    .clk(core_clk),
    .rst_n(core_rst_n_sync[RESET_REGS]),
    .test_enable(test_enable),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awprot(s_axil_awprot),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arprot(s_axil_arprot),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .irq(irq),
    .ctrl_enable(ctrl_enable),
    .tukey_cutoff(tukey_cutoff),
    .depth_weak(depth_weak),
    .depth_strong(depth_strong),
    .height_weak(height_weak),
    .height_strong(height_strong),
    .event_tile_done(event_tile_done),
    .event_malformed(malformed),
    .event_label_overflow(event_label_overflow),
    .event_fit_fallback(event_fit_fallback),
    .solve_done(solve_done),
    .solve_cycles(solve_cycles),
    .busy(sequencer_busy | labeler_busy | output_pending),
    .core_in_reset(~core_rst_n_sync[RESET_REGS])
  );

endmodule

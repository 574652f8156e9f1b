// East stream register slice, label-beat count and summary events
module sdd_output (
  input  logic clk,
  // The port flops also read the reset as data.
  /* verilator lint_off SYNCASYNCNET */
  input  logic rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic port_rst_n,
  input  logic test_enable,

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
  output logic pending,
  output logic event_tile_done,
  output logic event_label_overflow,
  output logic event_fit_fallback
);

  // Unit clock gate
  logic gated_clk;
  logic spare_valid;
  logic pulse_pending;
  logic clock_enable;

  assign pulse_pending = labels_done || event_tile_done || event_label_overflow || event_fit_fallback;
  // The gate stays open in reset, because a reset that is low from power-up
  // has no falling edge and would otherwise never reach the gated flops.
  assign clock_enable = !rst_n || in_valid || m_axis_tvalid || spare_valid || pulse_pending;

  sdd_clock_gate u_clock_gate (
    .clk(clk),
    .enable(clock_enable),
    .test_enable(test_enable),
    .gated_clk(gated_clk)
  );

  // Two entries: the port register and a spare that takes a beat while the
  // port is stalled, so that in_ready comes from a flop
  logic [63:0] spare_data;
  logic spare_user;
  logic spare_last;
  logic accept;
  logic port_taken;
  logic port_free;

  assign in_ready = !spare_valid;
  assign accept = in_valid && in_ready;
  assign port_taken = m_axis_tvalid && m_axis_tready;
  assign port_free = !m_axis_tvalid || m_axis_tready;

  assign pending = m_axis_tvalid || spare_valid;

  // Port register
  // Cleared a cycle ahead of the unit by the core reset's warning, and held
  // low until the unit's own reset is released.
  always_ff @(posedge gated_clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tuser <= 1'b0;
      m_axis_tlast <= 1'b0;
    end else if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tuser <= 1'b0;
      m_axis_tlast <= 1'b0;
    end else begin
      if (port_free) begin
        m_axis_tvalid <= spare_valid || accept;
      end
      if (port_free && spare_valid) begin
        m_axis_tuser <= spare_user;
        m_axis_tlast <= spare_last;
      end else if (port_free && accept) begin
        m_axis_tuser <= in_user;
        m_axis_tlast <= in_last;
      end
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      spare_valid <= 1'b0;
    end else begin
      if (port_free) begin
        spare_valid <= 1'b0;
      end else if (accept) begin
        spare_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (port_free && spare_valid) begin
      m_axis_tdata <= spare_data;
    end else if (port_free && accept) begin
      m_axis_tdata <= in_data;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (accept && !port_free) begin
      spare_data <= in_data;
      spare_user <= in_user;
      spare_last <= in_last;
    end
  end

  // Label beats and summary beats accepted at the port
  logic [8:0] label_beats;
  logic label_taken;
  logic summary_taken;

  assign label_taken = port_taken && !m_axis_tuser;
  assign summary_taken = port_taken && m_axis_tuser && m_axis_tlast;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      label_beats <= '0;
      labels_done <= 1'b0;
      event_tile_done <= 1'b0;
      event_label_overflow <= 1'b0;
      event_fit_fallback <= 1'b0;
    end else begin
      if (label_taken) begin
        label_beats <= label_beats + 9'd1;
      end
      labels_done <= label_taken && label_beats == 9'd511;
      event_tile_done <= summary_taken;
      event_label_overflow <= summary_taken && m_axis_tdata[8];
      event_fit_fallback <= summary_taken && m_axis_tdata[9];
    end
  end

endmodule

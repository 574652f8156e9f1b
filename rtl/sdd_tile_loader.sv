// Tile loader: west stream framing and tile-buffer writes
//
// Beats are counted per tile and written, one 64-bit word a beat, into the
// tile-buffer set that is loading. A tile whose tlast comes early is dropped
// at that beat, and one without tlast on beat 1023 is dropped together with
// everything up to the next tlast. The last beat of a good tile is held back
// (tready low) until the sequencer reports the engine free, so a tile always
// starts a fixed number of cycles after its last beat is accepted.
module sdd_tile_loader
  import sdd_pkg::*;
(
  input  logic clk,
  // The port flops also read the reset as data.
  /* verilator lint_off SYNCASYNCNET */
  input  logic rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic port_rst_n,
  input  logic test_enable,

  input  logic [63:0] s_axis_tdata,
  input  logic s_axis_tvalid,
  input  logic s_axis_tlast,
  output logic s_axis_tready,

  input  logic accept_enable,

  output logic write_valid,
  output logic write_set,
  output logic [9:0] write_beat,
  output logic [63:0] write_data,

  output logic tile_waiting,
  input  logic engine_free,
  output logic tile_loaded,
  output logic tile_set,
  output logic malformed
);

  localparam logic [9:0] LAST_BEAT = 10'd1023;

  logic gated_clk;
  logic unit_active;

  logic [9:0] beat;
  logic discarding;
  logic load_set;

  logic transfer;
  logic store_beat;
  logic tile_complete;
  logic tile_early;
  logic tile_late;
  logic discard_end;
  logic last_next;
  logic tready_next;

  // Beat decode
  assign transfer = s_axis_tvalid & s_axis_tready;
  assign store_beat = transfer & ~discarding & (s_axis_tlast == tile_waiting);
  assign tile_complete = transfer & tile_waiting & s_axis_tlast;
  assign tile_early = transfer & ~discarding & ~tile_waiting & s_axis_tlast;
  assign tile_late = transfer & tile_waiting & ~s_axis_tlast;
  assign discard_end = transfer & discarding & s_axis_tlast;

  // Next beat is the last one of a tile being stored
  always_comb begin
    last_next = tile_waiting;
    if (store_beat && beat == LAST_BEAT - 10'd1) begin
      last_next = 1'b1;
    end
    if (transfer && tile_waiting) begin
      last_next = 1'b0;
    end
  end

  assign tready_next = accept_enable & (~last_next | engine_free);

  // Unit clock gate
  // Nothing changes while no beat is offered, no pulse is pending and tready
  // keeps its value. The gate is also open in reset, so that a simulation
  // whose reset is low from time 0, with no falling edge, still clears the
  // flops on a clock edge.
  assign unit_active = ~rst_n | s_axis_tvalid | write_valid | tile_loaded | malformed | (tready_next ^ s_axis_tready);

  sdd_clock_gate u_unit_gate (
    .clk(clk),
    .enable(unit_active),
    .test_enable(test_enable),
    .gated_clk(gated_clk)
  );

  // Framing state
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat <= '0;
      discarding <= 1'b0;
      tile_waiting <= 1'b0;
      load_set <= 1'b0;
    end else begin
      if (tile_complete || tile_early || tile_late) begin
        beat <= '0;
      end else if (store_beat) begin
        beat <= beat + 10'd1;
      end

      if (tile_late) begin
        discarding <= 1'b1;
      end else if (discard_end) begin
        discarding <= 1'b0;
      end

      tile_waiting <= last_next;

      if (tile_complete) begin
        load_set <= ~load_set;
      end
    end
  end

  // Port ready
  // Cleared a cycle ahead of the loader by the reset warnings, and held low
  // until the loader's own reset is released.
  always_ff @(posedge gated_clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      s_axis_tready <= 1'b0;
    end else if (!rst_n) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= tready_next;
    end
  end

  // Event pulses
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      tile_loaded <= 1'b0;
      malformed <= 1'b0;
    end else begin
      write_valid <= store_beat;
      tile_loaded <= tile_complete;
      malformed <= tile_early | tile_late;
    end
  end

  // Write word
  always_ff @(posedge gated_clk) begin
    if (store_beat) begin
      write_data <= s_axis_tdata;
      write_beat <= beat;
      write_set <= load_set;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (tile_complete) begin
      tile_set <= load_set;
    end
  end

endmodule

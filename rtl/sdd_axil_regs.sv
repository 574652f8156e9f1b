// AXI4-Lite register file, sticky events and interrupt
//
// The slave and every software-visible register run on axi_clk and take the
// control reset. Event bits, counters and the solve maximum run on core_clk
// and take the core reset, so each keeps counting through the other reset.
// A write of 1 to EVENTS reaches the core as a one-shot clear that core_clk
// edge-detects once. Because axi_clk is core_clk divided by two through a
// clock gate, every crossing here is a synchronous transfer.
module sdd_axil_regs
  import sdd_pkg::*;
(
  input  logic axi_clk,
  input  logic axi_rst_n,
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,

  // Protection inputs and the byte lanes above the widest field are ignored
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] s_axil_awaddr,
  input  logic [2:0] s_axil_awprot,
  input  logic s_axil_awvalid,
  output logic s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0] s_axil_wstrb,
  input  logic s_axil_wvalid,
  output logic s_axil_wready,
  // verilator lint_on UNUSEDSIGNAL
  output logic [1:0] s_axil_bresp,
  output logic s_axil_bvalid,
  input  logic s_axil_bready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] s_axil_araddr,
  input  logic [2:0] s_axil_arprot,
  // verilator lint_on UNUSEDSIGNAL
  input  logic s_axil_arvalid,
  output logic s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0] s_axil_rresp,
  output logic s_axil_rvalid,
  input  logic s_axil_rready,
  output logic irq,

  output logic ctrl_enable,
  output logic [15:0] tukey_cutoff,
  output logic [15:0] depth_weak,
  output logic [15:0] depth_strong,
  output logic [15:0] height_weak,
  output logic [15:0] height_strong,

  input  logic event_tile_done,
  input  logic event_malformed,
  input  logic event_label_overflow,
  input  logic event_fit_fallback,
  input  logic solve_done,
  input  logic [8:0] solve_cycles,
  input  logic busy,
  input  logic core_in_reset
);

  localparam logic [9:0] ADDRESS_ID = 10'h000;
  localparam logic [9:0] ADDRESS_CTRL = 10'h001;
  localparam logic [9:0] ADDRESS_STATUS = 10'h002;
  localparam logic [9:0] ADDRESS_EVENTS = 10'h003;
  localparam logic [9:0] ADDRESS_IRQ_ENABLE = 10'h004;
  localparam logic [9:0] ADDRESS_TUKEY_CUTOFF = 10'h005;
  localparam logic [9:0] ADDRESS_DEPTH_WEAK = 10'h006;
  localparam logic [9:0] ADDRESS_DEPTH_STRONG = 10'h007;
  localparam logic [9:0] ADDRESS_HEIGHT_WEAK = 10'h008;
  localparam logic [9:0] ADDRESS_HEIGHT_STRONG = 10'h009;
  localparam logic [9:0] ADDRESS_TILES_DONE = 10'h00A;
  localparam logic [9:0] ADDRESS_TILES_DROPPED = 10'h00B;
  localparam logic [9:0] ADDRESS_SOLVE_CYCLES_MAX = 10'h00C;

  localparam logic [31:0] ID_VALUE = {16'h5344, 8'h01, 8'(LANES)};

  logic [3:0] irq_enable;
  logic [3:0] events;
  logic [31:0] tiles_done;
  logic [31:0] tiles_dropped;
  logic [8:0] solve_cycles_max;

  logic read_accept;
  logic [9:0] read_word;
  logic [31:0] read_value;

  logic address_accept;
  logic data_accept;
  logic address_held;
  logic data_held;
  logic write_commit;
  logic [9:0] write_word;
  logic [15:0] write_value;
  logic [1:0] write_strobe;
  logic [15:0] write_mask;

  logic clear_command;
  logic [3:0] clear_mask;
  logic clear_seen;
  logic core_gated_clk;
  logic core_active;
  logic clear_now;
  logic [3:0] event_set;
  logic [3:0] event_arrived;
  logic solve_arrived;
  logic [8:0] solve_cycles_arrived;

  // Read channel
  // The register value is taken at the address handshake, so a write that
  // completes in the same cycle or later is not seen by this read.
  assign read_accept = s_axil_arvalid & s_axil_arready;
  assign read_word = s_axil_araddr[11:2];

  always_comb begin
    read_value = '0;
    case (read_word)
      ADDRESS_ID: read_value = ID_VALUE;
      ADDRESS_CTRL: read_value = {31'd0, ctrl_enable};
      ADDRESS_STATUS: read_value = {30'd0, busy, core_in_reset};
      ADDRESS_EVENTS: read_value = {28'd0, events};
      ADDRESS_IRQ_ENABLE: read_value = {28'd0, irq_enable};
      ADDRESS_TUKEY_CUTOFF: read_value = {16'd0, tukey_cutoff};
      ADDRESS_DEPTH_WEAK: read_value = {16'd0, depth_weak};
      ADDRESS_DEPTH_STRONG: read_value = {16'd0, depth_strong};
      ADDRESS_HEIGHT_WEAK: read_value = {16'd0, height_weak};
      ADDRESS_HEIGHT_STRONG: read_value = {16'd0, height_strong};
      ADDRESS_TILES_DONE: read_value = tiles_done;
      ADDRESS_TILES_DROPPED: read_value = tiles_dropped;
      ADDRESS_SOLVE_CYCLES_MAX: read_value = {23'd0, solve_cycles_max};
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      s_axil_arready <= 1'b0;
      s_axil_rvalid <= 1'b0;
    end else begin
      if (read_accept) begin
        s_axil_arready <= 1'b0;
        s_axil_rvalid <= 1'b1;
      end else if (s_axil_rvalid && s_axil_rready) begin
        s_axil_rvalid <= 1'b0;
        s_axil_arready <= 1'b1;
      end else if (!s_axil_rvalid) begin
        s_axil_arready <= 1'b1;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (read_accept) begin
      s_axil_rdata <= read_value;
    end
  end

  assign s_axil_rresp = 2'b00;
  assign s_axil_bresp = 2'b00;

  // Write channel
  assign address_accept = s_axil_awvalid & s_axil_awready;
  assign data_accept = s_axil_wvalid & s_axil_wready;
  assign write_commit = address_held & data_held & ~s_axil_bvalid;

  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      s_axil_awready <= 1'b0;
      s_axil_wready <= 1'b0;
      s_axil_bvalid <= 1'b0;
      address_held <= 1'b0;
      data_held <= 1'b0;
    end else begin
      if (address_accept) begin
        s_axil_awready <= 1'b0;
        address_held <= 1'b1;
      end
      if (data_accept) begin
        s_axil_wready <= 1'b0;
        data_held <= 1'b1;
      end

      if (write_commit) begin
        address_held <= 1'b0;
        data_held <= 1'b0;
        s_axil_bvalid <= 1'b1;
      end else if (s_axil_bvalid && s_axil_bready) begin
        s_axil_bvalid <= 1'b0;
        s_axil_awready <= 1'b1;
        s_axil_wready <= 1'b1;
      end else if (!s_axil_bvalid && !address_held && !data_held && !s_axil_awready && !s_axil_wready) begin
        s_axil_awready <= 1'b1;
        s_axil_wready <= 1'b1;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (address_accept) begin
      write_word <= s_axil_awaddr[11:2];
    end
    if (data_accept) begin
      write_value <= s_axil_wdata[15:0];
      write_strobe <= s_axil_wstrb[1:0];
    end
  end

  assign write_mask = {{8{write_strobe[1]}}, {8{write_strobe[0]}}};

  // Control registers
  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      ctrl_enable <= 1'b0;
      irq_enable <= '0;
      tukey_cutoff <= 16'h0100;
      depth_weak <= 16'h0040;
      depth_strong <= 16'h0100;
      height_weak <= 16'h0040;
      height_strong <= 16'h0100;
    end else if (write_commit) begin
      if (write_word == ADDRESS_CTRL && write_strobe[0]) begin
        ctrl_enable <= write_value[0];
      end
      if (write_word == ADDRESS_IRQ_ENABLE && write_strobe[0]) begin
        irq_enable <= write_value[3:0];
      end
      if (write_word == ADDRESS_TUKEY_CUTOFF) begin
        tukey_cutoff <= (tukey_cutoff & ~write_mask) | (write_value[15:0] & write_mask);
      end
      if (write_word == ADDRESS_DEPTH_WEAK) begin
        depth_weak <= (depth_weak & ~write_mask) | (write_value[15:0] & write_mask);
      end
      if (write_word == ADDRESS_DEPTH_STRONG) begin
        depth_strong <= (depth_strong & ~write_mask) | (write_value[15:0] & write_mask);
      end
      if (write_word == ADDRESS_HEIGHT_WEAK) begin
        height_weak <= (height_weak & ~write_mask) | (write_value[15:0] & write_mask);
      end
      if (write_word == ADDRESS_HEIGHT_STRONG) begin
        height_strong <= (height_strong & ~write_mask) | (write_value[15:0] & write_mask);
      end
    end
  end

  // Event clear command
  // The command is high for one axi_clk cycle, which is two core_clk cycles,
  // so the core acts on its rising edge only.
  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      clear_command <= 1'b0;
      clear_mask <= '0;
    end else begin
      clear_command <= write_commit && write_word == ADDRESS_EVENTS && write_strobe[0];
      if (write_commit && write_word == ADDRESS_EVENTS && write_strobe[0]) begin
        clear_mask <= write_value[3:0];
      end
    end
  end

  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(events & irq_enable);
    end
  end

  // Core-side events and counters
  // The event pulses come from units across the die, so they are registered
  // here before they reach the counters' carry chains.
  assign clear_now = clear_command & ~clear_seen;
  assign event_set = {event_fit_fallback, event_label_overflow, event_malformed, event_tile_done};

  // Core-side clock gate
  // Open in reset, so that a simulation whose reset is low from time 0 still
  // clears the flops on a clock edge
  assign core_active = ~rst_n | (clear_command ^ clear_seen) | (|event_set) | (|event_arrived) | solve_done | solve_arrived;

  sdd_clock_gate u_core_gate (
    .clk(clk),
    .enable(core_active),
    .test_enable(test_enable),
    .gated_clk(core_gated_clk)
  );

  always_ff @(posedge core_gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      event_arrived <= '0;
      solve_arrived <= 1'b0;
    end else begin
      event_arrived <= event_set;
      solve_arrived <= solve_done;
    end
  end

  always_ff @(posedge core_gated_clk) begin
    if (solve_done) begin
      solve_cycles_arrived <= solve_cycles;
    end
  end

  always_ff @(posedge core_gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_seen <= 1'b0;
      events <= '0;
      tiles_done <= '0;
      tiles_dropped <= '0;
      solve_cycles_max <= '0;
    end else begin
      clear_seen <= clear_command;

      // A new event wins over a clear in the same cycle
      if (clear_now || (|event_arrived)) begin
        events <= (events & ~(clear_mask & {4{clear_now}})) | event_arrived;
      end

      if (event_arrived[0]) begin
        tiles_done <= tiles_done + 32'd1;
      end
      if (event_arrived[1]) begin
        tiles_dropped <= tiles_dropped + 32'd1;
      end
      if (solve_arrived && solve_cycles_arrived > solve_cycles_max) begin
        solve_cycles_max <= solve_cycles_arrived;
      end
    end
  end

endmodule

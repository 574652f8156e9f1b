diff --git a/rtl/rubavu_sdd.sv b/rtl/rubavu_sdd.sv
index ade4108..87331f9 100644
--- a/rtl/rubavu_sdd.sv
+++ b/rtl/rubavu_sdd.sv
@@ -140,6 +140,7 @@ module rubavu_sdd
   logic event_tile_done;
   logic event_label_overflow;
   logic event_fit_fallback;
+  logic event_defect_found;
 
   assign test_enable = test_mode | scan_en;
   assign scan_out = '0;
@@ -370,7 +371,8 @@ module rubavu_sdd
     .pending(output_pending),
     .event_tile_done(event_tile_done),
     .event_label_overflow(event_label_overflow),
-    .event_fit_fallback(event_fit_fallback)
+    .event_fit_fallback(event_fit_fallback),
+    .event_defect_found(event_defect_found)
   );
 
   // Control
@@ -410,6 +412,7 @@ module rubavu_sdd
     .event_malformed(malformed),
     .event_label_overflow(event_label_overflow),
     .event_fit_fallback(event_fit_fallback),
+    .event_defect_found(event_defect_found),
     .solve_done(solve_done),
     .solve_cycles(solve_cycles),
     .busy(sequencer_busy | labeler_busy | output_pending),
diff --git a/rtl/sdd_axil_regs.sv b/rtl/sdd_axil_regs.sv
index 8d5bae2..3bf9997 100644
--- a/rtl/sdd_axil_regs.sv
+++ b/rtl/sdd_axil_regs.sv
@@ -52,6 +52,7 @@ module sdd_axil_regs
   input  logic event_malformed,
   input  logic event_label_overflow,
   input  logic event_fit_fallback,
+  input  logic event_defect_found,
   input  logic solve_done,
   input  logic [8:0] solve_cycles,
   input  logic busy,
@@ -72,10 +73,10 @@ module sdd_axil_regs
   localparam logic [9:0] ADDRESS_TILES_DROPPED = 10'h00B;
   localparam logic [9:0] ADDRESS_SOLVE_CYCLES_MAX = 10'h00C;
 
-  localparam logic [31:0] ID_VALUE = {16'h5344, 8'h01, 8'(LANES)};
+  localparam logic [31:0] ID_VALUE = {16'h5344, 8'h02, 8'(LANES)};
 
-  logic [3:0] irq_enable;
-  logic [3:0] events;
+  logic [4:0] irq_enable;
+  logic [4:0] events;
   logic [31:0] tiles_done;
   logic [31:0] tiles_dropped;
   logic [8:0] solve_cycles_max;
@@ -95,13 +96,13 @@ module sdd_axil_regs
   logic [15:0] write_mask;
 
   logic clear_command;
-  logic [3:0] clear_mask;
+  logic [4:0] clear_mask;
   logic clear_seen;
   logic core_gated_clk;
   logic core_active;
   logic clear_now;
-  logic [3:0] event_set;
-  logic [3:0] event_arrived;
+  logic [4:0] event_set;
+  logic [4:0] event_arrived;
   logic solve_arrived;
   logic [8:0] solve_cycles_arrived;
 
@@ -117,8 +118,8 @@ module sdd_axil_regs
       ADDRESS_ID: read_value = ID_VALUE;
       ADDRESS_CTRL: read_value = {31'd0, ctrl_enable};
       ADDRESS_STATUS: read_value = {30'd0, busy, core_in_reset};
-      ADDRESS_EVENTS: read_value = {28'd0, events};
-      ADDRESS_IRQ_ENABLE: read_value = {28'd0, irq_enable};
+      ADDRESS_EVENTS: read_value = {27'd0, events};
+      ADDRESS_IRQ_ENABLE: read_value = {27'd0, irq_enable};
       ADDRESS_TUKEY_CUTOFF: read_value = {16'd0, tukey_cutoff};
       ADDRESS_DEPTH_WEAK: read_value = {16'd0, depth_weak};
       ADDRESS_DEPTH_STRONG: read_value = {16'd0, depth_strong};
@@ -221,7 +222,7 @@ module sdd_axil_regs
         ctrl_enable <= write_value[0];
       end
       if (write_word == ADDRESS_IRQ_ENABLE && write_strobe[0]) begin
-        irq_enable <= write_value[3:0];
+        irq_enable <= write_value[4:0];
       end
       if (write_word == ADDRESS_TUKEY_CUTOFF) begin
         tukey_cutoff <= (tukey_cutoff & ~write_mask) | (write_value[15:0] & write_mask);
@@ -251,7 +252,7 @@ module sdd_axil_regs
     end else begin
       clear_command <= write_commit && write_word == ADDRESS_EVENTS && write_strobe[0];
       if (write_commit && write_word == ADDRESS_EVENTS && write_strobe[0]) begin
-        clear_mask <= write_value[3:0];
+        clear_mask <= write_value[4:0];
       end
     end
   end
@@ -268,12 +269,15 @@ module sdd_axil_regs
   // The event pulses come from units across the die, so they are registered
   // here before they reach the counters' carry chains.
   assign clear_now = clear_command & ~clear_seen;
-  assign event_set = {event_fit_fallback, event_label_overflow, event_malformed, event_tile_done};
+  assign event_set = {event_defect_found, event_fit_fallback, event_label_overflow, event_malformed, event_tile_done};
 
   // Core-side clock gate
   // Open in reset, so that a simulation whose reset is low from time 0 still
   // clears the flops on a clock edge
-  assign core_active = ~rst_n | (clear_command ^ clear_seen) | (|event_set) | (|event_arrived) | solve_done | solve_arrived;
+  // Bit 4 (DEFECT_FOUND) only ever arrives together with bit 0, so it is
+  // left out of this enable and of the events' update condition below, and
+  // both keep version 1's logic.
+  assign core_active = ~rst_n | (clear_command ^ clear_seen) | (|event_set[3:0]) | (|event_arrived[3:0]) | solve_done | solve_arrived;
 
   sdd_clock_gate u_core_gate (
     .clk(clk),
@@ -309,8 +313,8 @@ module sdd_axil_regs
       clear_seen <= clear_command;
 
       // A new event wins over a clear in the same cycle
-      if (clear_now || (|event_arrived)) begin
-        events <= (events & ~(clear_mask & {4{clear_now}})) | event_arrived;
+      if (clear_now || (|event_arrived[3:0])) begin
+        events <= (events & ~(clear_mask & {5{clear_now}})) | event_arrived;
       end
 
       if (event_arrived[0]) begin
diff --git a/rtl/sdd_output.sv b/rtl/sdd_output.sv
index 570e0e8..b96b5ca 100644
--- a/rtl/sdd_output.sv
+++ b/rtl/sdd_output.sv
@@ -21,7 +21,8 @@ module sdd_output (
   output logic pending,
   output logic event_tile_done,
   output logic event_label_overflow,
-  output logic event_fit_fallback
+  output logic event_fit_fallback,
+  output logic event_defect_found
 );
 
   // Unit clock gate
@@ -30,6 +31,8 @@ module sdd_output (
   logic pulse_pending;
   logic clock_enable;
 
+  // DEFECT_FOUND is only ever high together with TILE_DONE, so it is left
+  // out of the enable, and the gate keeps version 1's logic.
   assign pulse_pending = labels_done || event_tile_done || event_label_overflow || event_fit_fallback;
   // The gate stays open in reset, because a reset that is low from power-up
   // has no falling edge and would otherwise never reach the gated flops.
@@ -127,6 +130,7 @@ module sdd_output (
       event_tile_done <= 1'b0;
       event_label_overflow <= 1'b0;
       event_fit_fallback <= 1'b0;
+      event_defect_found <= 1'b0;
     end else begin
       if (label_taken) begin
         label_beats <= label_beats + 9'd1;
@@ -135,6 +139,7 @@ module sdd_output (
       event_tile_done <= summary_taken;
       event_label_overflow <= summary_taken && m_axis_tdata[8];
       event_fit_fallback <= summary_taken && m_axis_tdata[9];
+      event_defect_found <= summary_taken && (|m_axis_tdata[7:0]);
     end
   end
 

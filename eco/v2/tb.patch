diff -ruN a/tb/rubavu_sdd_tb.sv b/tb/rubavu_sdd_tb.sv
--- a/tb/rubavu_sdd_tb.sv
+++ b/tb/rubavu_sdd_tb.sv
@@ -30,10 +30,14 @@
   localparam logic [11:0] ADDRESS_TILES_DROPPED = 12'h02C;
   localparam logic [11:0] ADDRESS_SOLVE_CYCLES_MAX = 12'h030;
 
-  localparam logic [3:0] EVENT_TILE_DONE = 4'b0001;
-  localparam logic [3:0] EVENT_MALFORMED = 4'b0010;
-  localparam logic [3:0] EVENT_LABEL_OVERFLOW = 4'b0100;
-  localparam logic [3:0] EVENT_FIT_FALLBACK = 4'b1000;
+  localparam logic [4:0] EVENT_TILE_DONE = 5'b00001;
+  localparam logic [4:0] EVENT_MALFORMED = 5'b00010;
+  localparam logic [4:0] EVENT_LABEL_OVERFLOW = 5'b00100;
+  localparam logic [4:0] EVENT_FIT_FALLBACK = 5'b01000;
+  localparam logic [4:0] EVENT_DEFECT_FOUND = 5'b10000;
+  localparam logic [4:0] EVENT_ALL = 5'b11111;
+
+  localparam logic [23:0] ID_WITHOUT_LANES = 24'h534402;
 
   localparam logic [31:0] STATUS_CORE_RESET = 32'h1;
   localparam logic [31:0] STATUS_BUSY = 32'h2;
@@ -399,7 +403,7 @@
   int tile_number;
   int tiles_done_count;
   int dropped_count;
-  logic [3:0] expected_events;
+  logic [4:0] expected_events;
   longint accepted_beats;
   longint last_input_accept_cycle;
   longint last_summary_cycle;
@@ -567,6 +571,9 @@
       tiles_completed = tiles_completed + 1;
       tiles_done_count = tiles_done_count + 1;
       expected_events = expected_events | EVENT_TILE_DONE;
+      if (expected.word[7:0] != 8'd0) begin
+        expected_events = expected_events | EVENT_DEFECT_FOUND;
+      end
       if (expected.word[8]) begin
         expected_events = expected_events | EVENT_LABEL_OVERFLOW;
       end
@@ -649,7 +656,7 @@
     tile_number = 0;
     tiles_done_count = 0;
     dropped_count = 0;
-    expected_events = 4'b0000;
+    expected_events = '0;
     drop_remaining = 0;
     ready_clean = 1'b1;
     trailer_overrun = 1'b0;
@@ -1158,8 +1165,8 @@
     logic [31:0] id;
     read_register(ADDRESS_ID, id);
     lanes = int'(id[7:0]);
-    if (id[31:8] !== 24'h534401 || (lanes != 4 && lanes != 8)) begin
-      fail($sformatf("ID reads %08h, expected 0x534401 with LANES 4 or 8", id));
+    if (id[31:8] !== ID_WITHOUT_LANES || (lanes != 4 && lanes != 8)) begin
+      fail($sformatf("ID reads %08h, expected 0x%06h with LANES 4 or 8", id, ID_WITHOUT_LANES));
       if (lanes == 0) begin
         lanes = 8;
       end
@@ -1179,7 +1186,7 @@
     end
     check_register(ADDRESS_TILES_DONE, tiles_done_count, {where, ": TILES_DONE"});
     check_register(ADDRESS_TILES_DROPPED, dropped_count, {where, ": TILES_DROPPED"});
-    check_register(ADDRESS_EVENTS, {28'b0, expected_events}, {where, ": EVENTS"});
+    check_register(ADDRESS_EVENTS, {27'b0, expected_events}, {where, ": EVENTS"});
     read_register(ADDRESS_STATUS, data);
     if (data[1:0] !== 2'b00) begin
       fail($sformatf("%s: STATUS reads %08h with the engine idle and the core out of reset", where, data));
@@ -1187,8 +1194,8 @@
   endtask
 
   // Clears every event and records it in the expected state
-  task automatic clear_events(input logic [3:0] bits);
-    axi_write(ADDRESS_EVENTS, {28'b0, bits});
+  task automatic clear_events(input logic [4:0] bits);
+    axi_write(ADDRESS_EVENTS, {27'b0, bits});
     expected_events = expected_events & ~bits;
   endtask
 
@@ -1326,7 +1333,7 @@
   task automatic check_reset_values(input string where, input bit counters);
     logic [31:0] data;
     read_register(ADDRESS_ID, data);
-    if (data[31:8] !== 24'h534401 || data[7:0] != 8'(lanes)) begin
+    if (data[31:8] !== ID_WITHOUT_LANES || data[7:0] != 8'(lanes)) begin
       fail($sformatf("%s: ID reads %08h", where, data));
     end
     check_register(ADDRESS_CTRL, 32'h0, {where, ": CTRL"});
@@ -1457,7 +1464,7 @@
 
     // Widths and strobes of the read-write registers
     check_width(ADDRESS_CTRL, 32'h1, 32'h0, "CTRL");
-    check_width(ADDRESS_IRQ_ENABLE, 32'hF, 32'h0, "IRQ_ENABLE");
+    check_width(ADDRESS_IRQ_ENABLE, 32'h1F, 32'h0, "IRQ_ENABLE");
     check_width(ADDRESS_TUKEY_CUTOFF, 32'hFFFF, 32'h0100, "TUKEY_CUTOFF");
     check_width(ADDRESS_DEPTH_WEAK, 32'hFFFF, 32'h0040, "DEPTH_WEAK");
     check_width(ADDRESS_DEPTH_STRONG, 32'hFFFF, 32'h0100, "DEPTH_STRONG");
@@ -1513,7 +1520,7 @@
     axi_write(ADDRESS_DEPTH_WEAK, 32'h0040);
 
     // One tile, paused halfway by CTRL.ENABLE
-    axi_write(ADDRESS_IRQ_ENABLE, {28'b0, EVENT_TILE_DONE});
+    axi_write(ADDRESS_IRQ_ENABLE, {27'b0, EVENT_TILE_DONE});
     set_enable(1'b1);
     fork
       stream_tiles(0, 0);
@@ -1549,31 +1556,31 @@
     check_irq(1'b1, "TILE_DONE pending and enabled");
     axi_write(ADDRESS_IRQ_ENABLE, 32'h0);
     check_irq(1'b0, "TILE_DONE pending, interrupts disabled");
-    axi_write(ADDRESS_IRQ_ENABLE, {28'b0, EVENT_TILE_DONE});
+    axi_write(ADDRESS_IRQ_ENABLE, {27'b0, EVENT_TILE_DONE});
     check_irq(1'b1, "TILE_DONE enabled again");
     axi_write(ADDRESS_EVENTS, 32'h0);
-    check_register(ADDRESS_EVENTS, {28'b0, expected_events}, "EVENTS after writing zero");
-    axi_write(ADDRESS_EVENTS, {28'b0, ~expected_events});
-    check_register(ADDRESS_EVENTS, {28'b0, expected_events}, "EVENTS after clearing bits that are not set");
-    axi_write(ADDRESS_EVENTS, 32'hF, 4'b1110);
-    check_register(ADDRESS_EVENTS, {28'b0, expected_events}, "EVENTS after a clear without its byte strobe");
+    check_register(ADDRESS_EVENTS, {27'b0, expected_events}, "EVENTS after writing zero");
+    axi_write(ADDRESS_EVENTS, {27'b0, ~expected_events});
+    check_register(ADDRESS_EVENTS, {27'b0, expected_events}, "EVENTS after clearing bits that are not set");
+    axi_write(ADDRESS_EVENTS, 32'h1F, 4'b1110);
+    check_register(ADDRESS_EVENTS, {27'b0, expected_events}, "EVENTS after a clear without its byte strobe");
     clear_events(EVENT_TILE_DONE);
-    check_register(ADDRESS_EVENTS, {28'b0, expected_events}, "EVENTS after clearing TILE_DONE");
+    check_register(ADDRESS_EVENTS, {27'b0, expected_events}, "EVENTS after clearing TILE_DONE");
     check_irq(1'b0, "TILE_DONE cleared");
 
     // A malformed tile raises its own event
-    axi_write(ADDRESS_IRQ_ENABLE, {28'b0, EVENT_MALFORMED});
+    axi_write(ADDRESS_IRQ_ENABLE, {27'b0, EVENT_MALFORMED});
     configured_through = 1;
     run_source(1, 1);
     wait_core(40);
-    check_register(ADDRESS_EVENTS, {28'b0, expected_events}, "EVENTS after a malformed tile");
+    check_register(ADDRESS_EVENTS, {27'b0, expected_events}, "EVENTS after a malformed tile");
     check_register(ADDRESS_TILES_DROPPED, 32'd1, "TILES_DROPPED after a malformed tile");
     check_irq(1'b1, "MALFORMED pending and enabled");
     axi_write(ADDRESS_TILES_DONE, 32'h0);
     axi_write(ADDRESS_TILES_DROPPED, 32'h0);
     check_register(ADDRESS_TILES_DONE, 32'd1, "TILES_DONE after a write");
     check_register(ADDRESS_TILES_DROPPED, 32'd1, "TILES_DROPPED after a write");
-    clear_events(4'hF);
+    clear_events(EVENT_ALL);
     check_irq(1'b0, "every event cleared");
     check_quiet_state("at the end");
   endtask
@@ -1662,7 +1669,7 @@
     for (int order = 0; order < good; order++) begin
       sink_pattern[order] = SINK_SUMMARY_PHASE;
     end
-    axi_write(ADDRESS_IRQ_ENABLE, {28'b0, EVENT_TILE_DONE | EVENT_MALFORMED});
+    axi_write(ADDRESS_IRQ_ENABLE, {27'b0, EVENT_TILE_DONE | EVENT_MALFORMED});
     set_enable(1'b1);
     fork
       stream_tiles(0, good - 1);
@@ -1671,10 +1678,10 @@
     // One interrupt per tile, served before the next tile ends
     for (int order = 0; order < good; order++) begin
       expect_irq_after_summary(order, $sformatf("tile %0d", order));
-      check_register(ADDRESS_EVENTS, {28'b0, EVENT_TILE_DONE}, $sformatf("EVENTS after tile %0d", order),
-                     {28'b0, EVENT_TILE_DONE | EVENT_MALFORMED});
+      check_register(ADDRESS_EVENTS, {27'b0, EVENT_TILE_DONE}, $sformatf("EVENTS after tile %0d", order),
+                     {27'b0, EVENT_TILE_DONE | EVENT_MALFORMED});
       check_register(ADDRESS_TILES_DONE, order + 1, $sformatf("TILES_DONE after tile %0d", order));
-      clear_events(4'hF);
+      clear_events(EVENT_ALL);
       check_irq(1'b0, $sformatf("tile %0d's events cleared", order));
     end
     wait_source(1000);
@@ -1694,7 +1701,7 @@
     if (!seen_with_axi || !seen_between) begin
       fail("summary beats were not accepted on both core_clk phases");
     end
-    expected_events = 4'b0000;
+    expected_events = '0;
     check_quiet_state("after the interrupt tiles");
 
     // A malformed tile ending in each core_clk cycle around a clear of
@@ -1713,7 +1720,7 @@
         run_source(good, good);
       join_none
       wait_core(22);
-      axi_write(ADDRESS_EVENTS, {28'b0, EVENT_MALFORMED});
+      axi_write(ADDRESS_EVENTS, {27'b0, EVENT_MALFORMED});
       write_return_cycle = core_cycle;
       wait_source(200);
       wait_core(40);
@@ -1862,10 +1869,10 @@
       configured_through = 6;
       run_source(6, 6);
       wait_core(40);
-      check_register(ADDRESS_EVENTS, {28'b0, EVENT_MALFORMED}, $sformatf("offset %0d: MALFORMED before the clear", offset),
-                     {28'b0, EVENT_MALFORMED});
+      check_register(ADDRESS_EVENTS, {27'b0, EVENT_MALFORMED}, $sformatf("offset %0d: MALFORMED before the clear", offset),
+                     {27'b0, EVENT_MALFORMED});
       fork
-        axi_write(ADDRESS_EVENTS, {28'b0, EVENT_MALFORMED});
+        axi_write(ADDRESS_EVENTS, {27'b0, EVENT_MALFORMED});
         begin
           do begin
             @(posedge core_clk);
@@ -1882,9 +1889,9 @@
       check_register(ADDRESS_TILES_DROPPED, 32'h0, $sformatf("offset %0d: TILES_DROPPED after the core reset", offset));
       run_source(6, 6);
       wait_core(40);
-      check_register(ADDRESS_EVENTS, {28'b0, EVENT_MALFORMED}, $sformatf("offset %0d: MALFORMED after the reset", offset));
+      check_register(ADDRESS_EVENTS, {27'b0, EVENT_MALFORMED}, $sformatf("offset %0d: MALFORMED after the reset", offset));
       wait_core(40);
-      check_register(ADDRESS_EVENTS, {28'b0, EVENT_MALFORMED}, $sformatf("offset %0d: MALFORMED later", offset));
+      check_register(ADDRESS_EVENTS, {27'b0, EVENT_MALFORMED}, $sformatf("offset %0d: MALFORMED later", offset));
       clear_events(EVENT_MALFORMED);
     end
     check_quiet_state("after the clear-command resets");
@@ -1916,8 +1923,8 @@
     read_register(ADDRESS_ID, data);
     check_reset_values("after a control reset", 1'b0);
     check_register(ADDRESS_TILES_DONE, 32'd1, "TILES_DONE after a control reset");
-    check_register(ADDRESS_EVENTS, {28'b0, EVENT_TILE_DONE}, "TILE_DONE after a control reset",
-                   {28'b0, EVENT_TILE_DONE});
+    check_register(ADDRESS_EVENTS, {27'b0, EVENT_TILE_DONE}, "TILE_DONE after a control reset",
+                   {27'b0, EVENT_TILE_DONE});
     beats = accepted_beats;
     wait_core(300);
     if (accepted_beats != beats) begin
@@ -2029,7 +2036,7 @@
     s_axil_aresetn = 1'b1;
     repeat (2) @(negedge core_clk);
     axi_read(ADDRESS_ID, data);
-    if ((data & 32'hFFFF_FF00) !== 32'h5344_0100) begin
+    if (data[31:8] !== ID_WITHOUT_LANES) begin
       fail($sformatf("test mode: ID reads %08h two cycles after the control reset", data));
     end
 
@@ -2140,7 +2147,7 @@
       run_source(5, 5);
       wait_core(40);
       fork
-        axi_write(ADDRESS_EVENTS, {28'b0, EVENT_MALFORMED});
+        axi_write(ADDRESS_EVENTS, {27'b0, EVENT_MALFORMED});
         begin
           do begin
             @(posedge core_clk);
@@ -2155,7 +2162,7 @@
       join
       wait_core(16);
       read_register(ADDRESS_EVENTS, data);
-      if (data[3:0] !== 4'b0000 && data[3:0] !== EVENT_MALFORMED) begin
+      if (data[4:0] !== 5'b00000 && data[4:0] !== EVENT_MALFORMED) begin
         fail($sformatf("offset %0d: EVENTS reads %08h after a clear cut by a control reset", offset, data));
       end
       if (data[1]) begin
@@ -2165,9 +2172,9 @@
       set_enable(1'b1);
       run_source(5, 5);
       wait_core(40);
-      check_register(ADDRESS_EVENTS, {28'b0, EVENT_MALFORMED}, $sformatf("offset %0d: MALFORMED after the reset", offset));
+      check_register(ADDRESS_EVENTS, {27'b0, EVENT_MALFORMED}, $sformatf("offset %0d: MALFORMED after the reset", offset));
       wait_core(40);
-      check_register(ADDRESS_EVENTS, {28'b0, EVENT_MALFORMED}, $sformatf("offset %0d: MALFORMED later", offset));
+      check_register(ADDRESS_EVENTS, {27'b0, EVENT_MALFORMED}, $sformatf("offset %0d: MALFORMED later", offset));
       clear_events(EVENT_MALFORMED);
     end
     check_quiet_state("after the clear-command resets");

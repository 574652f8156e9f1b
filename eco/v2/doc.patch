--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -142,3 +142,20 @@
 ============================ ============== ============================================================================
 
 After a core reset the input takes beat 0 of a new tile. A source that was in the middle of a tile is resynchronized by the malformed-tile rules: its remaining beats end with an early ``tlast`` and are discarded.
+
+Version 2
+---------
+
+Version 2 adds one event, DEFECT_FOUND, which tells software that a tile has reported at least one region. Everything else in this specification holds for version 2 unchanged, so its ports, stream formats, output timing, figures, schedule and resets are those of version 1. Only the three registers below differ.
+
+======= ==================== ====== ============ ===========================================================
+Offset  Name                 Access Reset        Fields
+======= ==================== ====== ============ ===========================================================
+0x000   ID                   RO     0x5344_02nn  [31:16] 0x5344, [15:8] version 2, [7:0] LANES
+0x00C   EVENTS               W1C    0            [0] TILE_DONE, [1] MALFORMED, [2] LABEL_OVERFLOW, [3] FIT_FALLBACK, [4] DEFECT_FOUND
+0x010   IRQ_ENABLE           RW     0            same bits as EVENTS
+======= ==================== ====== ============ ===========================================================
+
+DEFECT_FOUND is set when a tile's summary beat is accepted with its ``regions`` field (bits 7:0 of the summary beat) at 1 or more. It is set in the same cycle as that tile's TILE_DONE. A tile whose summary beat reports 0 regions sets TILE_DONE alone, and a discarded tile sets neither. For example, a tile with three region records sets TILE_DONE and DEFECT_FOUND together, and clearing DEFECT_FOUND by writing 0x10 to EVENTS leaves TILE_DONE set.
+
+Bit 4 of EVENTS behaves like bits 0 to 3. It is write-1-to-clear, and when it is set at the core_clk edge at which a write of 1 clears it, it stays set. It lives in the core domain, so it keeps its value through a control reset alone and is cleared by a core reset. Bit 4 of IRQ_ENABLE is reset by the control reset like bits 0 to 3, and ``irq`` is high while any bit of ``EVENTS & IRQ_ENABLE``, bits 0 to 4, is 1.

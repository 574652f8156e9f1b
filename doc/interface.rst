Rubavu-SDD interface
====================

This document specifies what is seen at the ports and registers of ``rubavu_sdd``, fully enough to verify the block from its pins. The arithmetic behind the labels and region records is in the Rubavu-SDD specification, section Arithmetic.

Ports
-----

All outputs are registered. Minimum input and output delays are 0.

===================== ===== ======= ===================================================================
Port                  Dir   Width   Function
===================== ===== ======= ===================================================================
``core_clk``          in    1       core clock, 145 MHz (150 MHz after the raise)
``core_rst_n``        in    1       core reset, active low
``s_axil_aresetn``    in    1       control reset, active low, synchronous to ``s_axil_aclk``
``s_axil_aclk``       out   1       control clock, core_clk divided by 2, for the AXI4-Lite master
``s_axis_tdata``      in    64      height samples, four a beat
``s_axis_tvalid``     in    1
``s_axis_tready``     out   1
``s_axis_tlast``      in    1       last beat of a tile
``m_axis_tdata``      out   64      labels or trailer
``m_axis_tvalid``     out   1
``m_axis_tready``     in    1
``m_axis_tlast``      out   1       last beat of a tile's trailer
``m_axis_tuser``      out   1       1 on trailer beats
``s_axil_*``          both          AXI4-Lite slave, 12-bit address, 32-bit data, clocked by ``s_axil_aclk``
``irq``               out   1       level interrupt, clocked by ``s_axil_aclk``
``test_mode``         in    1       0 in functional operation
``scan_en``           in    1       0 in functional operation
``scan_in``           in    16      scan chain inputs
``scan_out``          out   16      scan chain outputs
===================== ===== ======= ===================================================================

The AXI4-Lite signals are ``awaddr[11:0]``, ``awprot[2:0]``, ``awvalid``, ``awready``, ``wdata[31:0]``, ``wstrb[3:0]``, ``wvalid``, ``wready``, ``bresp[1:0]``, ``bvalid``, ``bready``, ``araddr[11:0]``, ``arprot[2:0]``, ``arvalid``, ``arready``, ``rdata[31:0]``, ``rresp[1:0]``, ``rvalid`` and ``rready``, each with the prefix ``s_axil_``. The protection inputs are ignored. Streams follow AXI4-Stream: a beat transfers in a cycle where valid and ready are both high, and a source never drops valid or changes data before the transfer.

Height-map input
----------------

A tile is 1024 beats. Beat ``b`` carries row ``b / 16``, columns ``4 (b mod 16)`` to ``4 (b mod 16) + 3``, sample ``i`` in bits ``16i+15:16i``, and ``s_axis_tlast`` must be high on beat 1023 and only there.

``s_axis_tready`` is low while the core is in reset, from the edge at which the core sees a control reset (Resets), and while ``CTRL.ENABLE`` is 0. Otherwise beats 0 to 1022 of a tile are taken without stalls, and beat 1023 is held (``tready`` low) until the engine is free, which is when the previous tile's last label beat has been accepted at the east port. Beat 1023 is held in this way whether or not it carries ``tlast``. Clearing ``CTRL.ENABLE`` pauses the input at the next beat and loses nothing.

Malformed tiles:

- ``tlast`` on beat ``k`` below 1023 (early): beats 0 to ``k`` are discarded and the next beat is beat 0 of a new tile.
- no ``tlast`` on beat 1023 (late or missing): the 1024 beats are discarded, and so is every following beat up to and including the next beat with ``tlast``. The beat after that is beat 0 of a new tile.

A discarded tile produces no output. It sets ``EVENTS.MALFORMED`` and counts in ``TILES_DROPPED`` at the beat that makes it malformed, which is the early ``tlast`` or beat 1023 without ``tlast``.

Result output
-------------

For each tile the block sends 512 label beats (``tuser`` = 0) during the final pass, then the trailer (``tuser`` = 1). Label beat ``k`` holds the provisional labels of row ``k / 8``, columns ``8 (k mod 8)`` to ``8 (k mod 8) + 7``, the label of column ``8 (k mod 8) + i`` in bits ``8i+7:8i``. The trailer is, in order:

#. 32 map beats. Map beat ``m`` holds the final labels of provisional labels ``8m`` to ``8m + 7``, that of ``8m + i`` in bits ``8i+7:8i``. The entry for provisional label 0 is 0.
#. N region records, one beat each, in the order of their final labels 1 to N.
#. One summary beat, with ``tlast`` = 1.

Region record:

======= ============ ==========================================================
Bits    Field        Meaning
======= ============ ==========================================================
12:0    area         pixels in the region, 1 to 4096
18:13   x_min        bounding box, columns and rows 0 to 63
24:19   x_max
30:25   y_min
36:31   y_max
37      pit          some pixel is below the surface by at least DEPTH_WEAK or DEPTH_STRONG
38      bump         some pixel is above the surface by at least HEIGHT_WEAK or HEIGHT_STRONG
56:39   peak         residual of largest magnitude, 18-bit two's complement (the positive one on a tie)
63:57   zero
======= ============ ==========================================================

Summary beat:

======= ================ =======================================================
Bits    Field            Meaning
======= ================ =======================================================
7:0     regions          N, the number of region records, 0 to 255
8       label_overflow   a defect pixel got label 0 because 255 labels were in use
9       fit_fallback     a fit pass kept the previous pass's coefficients
15:10   zero
31:16   tile             tile number, counting the processed tiles from 0 after the core reset (discarded tiles do not count), modulo 65536
63:32   zero
======= ================ =======================================================

Output timing and back-pressure
-------------------------------

The first label beat of a tile is presented (``m_axis_tvalid`` rises) a fixed number of core_clk cycles after the tile's last input beat is accepted, as long as ``m_axis_tready`` has been high since the previous tile's last label beat. The offset is given, with the schedule it comes from, in the specification's section Schedule and budgets, and it is the same for every tile except one whose start waits for a control reset (see Resets). Low ``m_axis_tready`` stalls the final pass and the labeler. It never changes a label or a record, and delays only the tile that it stalls and those behind it.

Labeler stalls
--------------

The labeler writes its equivalence and statistics tables only when labels merge or regions close, one write of each a cycle, and when several come from one group it stalls the final pass, which lengthens that tile's interval. Labels and records never change. Every provisional label is written to the equivalence table or closes a region once, so the stall of a tile is bounded by its label count: at most 127 cycles at four lanes and 191 at eight, for any map within the 255 labels. The interval has 233 cycles of margin at either lane count, so every tile meets the interval limit while ``m_axis_tready`` stays high. The bound, the map that reaches it (a checkerboard of 255 single pixels) and the stalls measured for other maps are in the specification's labeler section.

Registers
---------

Registers are 32 bits wide, on ``s_axil_aclk``. Address bits 1:0 are ignored. Unmapped addresses, and bits outside a register's fields, read as 0 and ignore writes. Every response is OKAY. Byte strobes apply to every writable field.

======= ==================== ====== ============ ===========================================================
Offset  Name                 Access Reset        Fields
======= ==================== ====== ============ ===========================================================
0x000   ID                   RO     0x5344_01nn  [31:16] 0x5344, [15:8] version 1, [7:0] LANES
0x004   CTRL                 RW     0            [0] ENABLE: accept input beats
0x008   STATUS               RO                  [0] CORE_RESET: the core is held in reset, [1] BUSY: a tile is in the engine or its trailer is pending
0x00C   EVENTS               W1C    0            [0] TILE_DONE, [1] MALFORMED, [2] LABEL_OVERFLOW, [3] FIT_FALLBACK
0x010   IRQ_ENABLE           RW     0            same bits as EVENTS
0x014   TUKEY_CUTOFF         RW     0x0100       [15:0] cutoff ``c`` in height units
0x018   DEPTH_WEAK           RW     0x0040       [15:0]
0x01C   DEPTH_STRONG         RW     0x0100       [15:0]
0x020   HEIGHT_WEAK          RW     0x0040       [15:0]
0x024   HEIGHT_STRONG        RW     0x0100       [15:0]
0x028   TILES_DONE           RO     0            trailers sent since the core reset, wrapping
0x02C   TILES_DROPPED        RO     0            malformed tiles since the core reset, wrapping
0x030   SOLVE_CYCLES_MAX     RO     0            longest solve since the core reset, in core_clk cycles
======= ==================== ====== ============ ===========================================================

Events are set by beats on the streams. A tile's summary beat sets TILE_DONE, with LABEL_OVERFLOW and FIT_FALLBACK where the summary reports them, and the beat that makes a tile malformed sets MALFORMED. The event bit and the count in TILES_DONE or TILES_DROPPED change at the second core_clk edge after the edge at which that beat transfers. For example, a summary beat that transfers at edge ``n`` sets TILE_DONE at edge ``n+2``, and a read returns it only if its address is accepted after edge ``n+2``. ``irq`` is high while any bit of ``EVENTS & IRQ_ENABLE`` is 1. It is a register on ``s_axil_aclk``, so it follows a change of either register at the next edge of that clock. The event bits and counters live in the core domain, so they keep their values through a control reset alone and are cleared by a core reset.

Where requests meet:

- Writes to TUKEY_CUTOFF and the thresholds take effect for the next tile whose last beat is accepted. The snapshot is taken in the cycle after that acceptance, and the tile keeps it to its end.
- An event set at the core_clk edge at which a write of 1 clears it stays set.
- The slave serves one read and one write at a time. A write needs both its address and data, and is answered once both have arrived. It takes effect at the ``s_axil_aclk`` edge at which ``s_axil_bvalid`` rises. A read whose address is accepted at that edge or before returns the value from before the write, and a later read returns the new value. A write of 1 to EVENTS clears at the core_clk edge after the one at which ``s_axil_bvalid`` rises, and reads see the clear as they see any write.
- A write to a read-only register is accepted and ignored.

Resets
------

Both resets are active low. Each is synchronized on its own clock, so a change at the pin acts at that domain's third clock edge after it. The core sees the control reset one axi_clk cycle before it acts, and from then until its release no tile's last beat is accepted and no tile starts. The last beat of a tile can still be accepted at the edge where the core sees the control reset. That tile starts once the core sees the release, and its first label beat comes later than the fixed offset by the cycles between those two edges.

============================ ============== ============================================================================
Reset                        Minimum length What it does
============================ ============== ============================================================================
``core_rst_n`` alone         4 core_clk     clears the loader, tile store control, lanes, reducer, solver, sequencer, labeler, output, events and counters. ``s_axis_tready``, ``m_axis_tvalid``, ``m_axis_tlast`` and ``m_axis_tuser`` are low from the second core_clk edge after the reset's assertion until the first edge after its synchronized release. A tile in flight and any partly sent output are lost, so the output stream can end without ``tlast``. The control port keeps working, and ``STATUS.CORE_RESET`` reads 1
``s_axil_aresetn`` alone     4 axi_clk      resets the AXI4-Lite slave and the registers to their reset values on an axi_clk edge. The slave's ready and valid outputs are low during the reset. Since ``CTRL.ENABLE`` returns to 0, the input pauses. A running tile completes with its snapshot, and no tile starts while the reset is asserted
both                         4 axi_clk      both of the above. ``s_axil_aclk`` keeps running through every reset
============================ ============== ============================================================================

After a core reset the input takes beat 0 of a new tile. A source that was in the middle of a tile is resynchronized by the malformed-tile rules: its remaining beats end with an early ``tlast`` and are discarded.

RTL freeze layout
=================

This run built commit 4415a59 with ``make gds`` at eight threads. Against the long-path record it adds three changes. The reset synchronizers' test bypass is now a pair of kit muxes, because synthesis had folded the bypass select into gates that left the raw reset pins on a path to every flop's reset, and sign-off's crossing check found 5,881 unlisted crossings on the layout of cbf69af. ``m_axis_tlast`` and ``m_axis_tuser`` now reset to 0, which the four-state reset check asked for. The floorplan keeps the first cell row 2 um off each SRAM pin edge, because the whole sign-off run of cbf69af found three NW.b1 markers (PWell narrower than 1.8 um between a row's NWell and the macro's) at the pin edges of flipped SRAMs.

Synthesis gave 138,779 cells with 17,719 flops. At 62% starting utilization the die is 3487.2 x 1735.0 um (6.05 mm2), with the core at (40.32, 15.12) to (3446.88, 1719.90).

Timing
------

Slack in ns at the slow corner, from ``make timing`` on each saved stage, with placement estimates before routing and the flow's extraction after it:

=================================== ========= ========= ========= =========
Stage                               6.666 ns  TNS       6.896 ns  hold
=================================== ========= ========= ========= =========
placed                              -0.398    -6.22     \-        \-
after the tree                      +0.098    0         \-        +0.008
routed                              +0.058    0         +0.288    +0.020
routed, after the ECO               +0.058    0         +0.288    +0.062
=================================== ========= ========= ========= =========

After the tree the design meets 6.666 ns with everything in, which is the freeze condition of review finding R4. Hold is the fast corner's, the slow corner has +0.205 ns after the tree and +0.105 ns routed.

The placed figure misses the -0.33 ns gate for placement. Its worst path runs from the region engine's ``e_current`` through the pixel scan to ``r1_pixel_sums``: a nand2 of 768 ps, a ripple of eleven a221oi gates through a bundle compare, and a 997 ps a22oi that selects the bundle. Every one of those gates is unsized at placement, and the same endpoints meet 6.666 ns after the tree's repair. On the long-path branch, before the reset muxes and the pin-edge gap, the same RTL placed at -0.306 ns, so the 92 ps between the two runs is placement noise on this path rather than an RTL change. We did not split the scan, which would add a stage to the engine's merge loop.

Sign-off of the routed layout and the ECO
-----------------------------------------

The whole sign-off run of this layout (before the ECO) failed two items besides those it could not yet judge:

.. code-block:: text

   FAIL  electrical   18 of 19 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: s_axis_tvalid
   FAIL  slack        34 of 36 items passed
           fail hold/func/fast_1p32V_m40C: -0.00828 ns (at least 0), u_labeler.eq_address[2]$_DFF_P_/Q
                to u_labeler.g_eq[0].u_eq.u_macro/A_ADDR[2]; 2 of 36608 endpoints miss

Timing repair had taken out the buffer of ``s_axis_tvalid`` before the tree, where the post-tree hook keeps only buffers still in place. The flow's extraction read +0.020 ns at the two EQ address pins, so sign-off's fast corner reads these wires about 30 ps tighter. Both are now mended by a scripted ECO on the routed database (``flow/eco_route.tcl``), which the route stage runs on the flow's routed and filled layout. It extracts the wires, puts a buffer on every switching input port whose loads include logic, and puts a ``sg13g2_dlygate4sd1_1`` before every data pin with less than 60 ps of hold at the fast corner, if the pin has at least 1 ns of setup slack. It then places the new cells, reroutes the touched nets incrementally and fills again, and it fails if the router reports any violation. On this layout it added one port buffer and six delay cells (two EQ address pins and four SRAM data pins), in 18 s:

.. code-block:: text

   eco before: setup 0.288 hold 0.020
   eco port buffers: 1
   eco hold delays: 6
   eco after: setup 0.288 hold 0.062

Own checks
----------

These ran on the layout after the ECO.

=============================== ===================================================================
Check                           Result
=============================== ===================================================================
route checks                    pass: no unconstrained endpoint, no unmatched SDC name, 19 macros legal, no open supply pin, 163,144 nets routed, 0 router DRC, slack non-negative in both modes
equivalence                     pass: RTL to synthesis netlist (108 s), synthesis to routed netlist register by register (4 s)
scan flush                      pass: 16 chains of 1,107 or 1,108 flops
four-state reset                pass: no control output unknown, netlist and RTL, both divider phases
starting utilization            61.9% against 62%
TopMetal2                       nothing drawn
SRAM input hold                 slow +0.161 ns (A_DIN), fast +0.062 ns (A_DIN), none negative
=============================== ===================================================================

The tree's latency at register clock pins, from ``make clock-report STAGE=6_final``:

=================== ====== ========== ========== ========== ==========
Group               pins   slow mean  slow range fast mean  fast range
=================== ====== ========== ========== ========== ==========
core_clk flops      17,558 1.894      0.252      0.834      0.090
core_clk SRAMs      19     1.755      0.187      0.775      0.080
axi_clk flops       161    1.868      0.061      0.824      0.037
=================== ====== ========== ========== ========== ==========

Global routing left 4 tracks of overflow on 4 GCell edges, and detailed routing found no violation.

Final layout
------------

More whole sign-off runs followed, on the same RTL (the sign-off runs record has their reports). The run of 9fdd2c8 still found NW.b1 at the corners of the flipped SRAMs' pin edges and missed setup by 23 ps on a labeler engine path that the flow read at +0.294 ns, through X1 gates driving up to 95 fF. The pin-edge strip now reaches 2.5 um past each corner, and the ECO sizes up every X1 driver on a path within 0.4 ns of setup in the flow's extraction. A third run, of a56b092, then missed hold by 3 ps at the fast corner in shift mode, from ``s_axil_bready`` to ``u_regs.s_axil_bvalid``, because the ECO had timed func mode only. It now runs once in each mode. The layout of 6240ec1, from the same RTL:

=================================== ========= ========= ========= =========
Stage                               6.666 ns  TNS       6.896 ns  hold
=================================== ========= ========= ========= =========
placed                              -0.560    -18.47    \-        \-
after the tree                      +0.014    0         \-        +0.086
routed, after the ECO               +0.017    0         +0.247    +0.065
=================================== ========= ========= ========= =========

The func pass added one port buffer, sized up 39 drivers and put delay cells before two EQ address pins and two partial-sum data pins. The shift pass put delay cells before twelve data pins of the AXI4-Lite slave (``s_axil_awready``, ``s_axil_bvalid`` and ``write_word[9:0]``), whose hold in shift was under 60 ps. Global routing left 8 tracks of overflow on 8 GCell edges, and detailed routing found no violation. Route checks, equivalence, scan flush, the four-state reset check and the TopMetal2 check pass on this layout, and SRAM input hold is +0.065 ns at the fast corner. Shift hold at the fast corner is +0.060 ns in the flow's extraction.

The placed figure swings from run to run with the floorplan's keep-outs: -0.306 ns on the long-path branch, -0.398 ns on 4415a59 and -0.560 ns here, with the worst endpoint in the labeler, then the solver and the lanes. Each of those endpoints meets 6.666 ns after the tree's repair. The -0.33 ns placement gate is therefore missed on this layout, while the freeze condition after the tree holds. The placement gate record has the synthesis and placement changes that met it, on the same RTL.

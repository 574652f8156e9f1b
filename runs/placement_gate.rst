Placement gate
==============

The layout of 6240ec1 signed off at 6.896 ns, but its placed slack at 6.666 ns was -0.560 ns, outside the -0.33 ns gate for placement. The worst paths were short in logic and long in delay. The solver's path from ``convert_valid[1]`` to ``fallback_flag`` had 13 gates, among them an ``a221oi_1`` of 905 ps and a ``nor4_2`` of 1,360 ps, and the lanes' residual paths started with a scan flop whose output took 687 ps. Every such gate was still at the size that synthesis gave it, because the placement stage repaired only slew, capacitance and fan-out, and timing repair ran first after the clock tree. Synthesis itself, at medium effort against 6.896 ns, estimated that the clock would be missed by 0.47 ns after layout, and advised high effort.

We made two changes. Synthesis now runs at high effort and reads the constraints at 6.666 ns, the period of the 150 MHz raise, while layout and sign-off still time the base at 6.896 ns. The placement stage now ends with a setup repair after detailed placement (``flow/place_repair.tcl``), with the flow's setup margin of 0.23 ns over 6.896 ns, so that it aims at 6.666 ns. Only setup is repaired there, because hold can only be judged once the tree is built. The port buffers are held during that repair and released afterwards, since the clock tree stage puts a delay cell ahead of the ``s_axil_aclk`` buffer. The RTL did not change.

Synthesis
---------

Each build is of the frozen RTL, at four threads, with synthesis's own estimate of the layout:

=============================== ========= ============ ================================
Build                           cells     area mm2     estimate at its period
=============================== ========= ============ ================================
medium effort, 6.896 ns         138,779   3.339        missed by 0.47 ns
medium effort, 6.666 ns         138,271   3.329        missed by 0.71 ns
high effort, 6.896 ns           135,373   3.301        met, 0.020 ns to spare
high effort, 6.666 ns (chosen)  135,390   3.304        met, 0.007 ns to spare
=============================== ========= ============ ================================

Area includes the 1.338 mm2 of the macros. The high-effort build took 65 s. With 17,719 flops as before and 2.225 mm2 of cells, the die at 62% starting utilization is 3470.9 x 1727.5 um (6.00 mm2), with the core at (40.32, 15.12) to (3430.56, 1712.34).

Timing
------

Slack in ns at the slow corner from ``make timing``, with placement estimates before routing and the flow's extraction after it. Commit ab3ca6e has the new synthesis alone, and 9b96a38 adds the repair after placement and the port step of the ECO. The rows below 9b96a38 are its layout:

=================================== ========= ========= ========= ========= =========
Stage                               6.666 ns  TNS       endpoints 6.896 ns  hold
=================================== ========= ========= ========= ========= =========
6240ec1, placed                     -0.560    -18.47    121       \-        \-
ab3ca6e, placed, no repair          -0.833    -4.12     14        \-        \-
9b96a38, placed                     +0.424    0         0         \-        \-
after the tree                      +0.161    0         0         \-        +0.098
routed, after the ECO               +0.262    0         0         +0.492    +0.034
=================================== ========= ========= ========= ========= =========

The new netlist alone cut the failing endpoints from 121 to 14 and TNS by three quarters, but its placement still put undersized gates on long wires: the worst path, from the solver's ``word[29]`` to ``b_operand[24]``, had an ``a221oi_1`` of 1,428 ps. The repair after placement sized 20,398 cells (13,336 up), took out 5,074 buffers and put in 3,514, and swapped pins on 526 cells, for 0.2% less cell area. The placed report at 6.666 ns:

.. code-block:: text

   parasitics: placement estimate
   period core_clk 6.666000 ns, mode func
   corner slow: setup WNS 0.424 TNS 0.00, hold WNS -0.643 TNS -67.18
   corner fast: setup WNS 1.141 TNS 0.00, hold WNS -0.263 TNS -28.32

   Startpoint: u_solver.u_fold.last_digit$_DFFE_PN0P_
   Endpoint: u_solver.u_fold.g_term[2].g_link.u_multiplier.carry[5]$_DFFE_PN0P_
      5.675   data arrival time
      6.098   data required time
      0.424   slack (MET)

Placed hold is shown with ideal clocks and is repaired after the tree. Hold in the last column is the worst of both modes at the fast corner, which is shift's. The tree's repair has more to work with on this netlist: 6.666 ns is met with +0.161 ns after the tree, against +0.014 ns on 6240ec1.

Review findings R5 and R7 on this layout
----------------------------------------

The func-mode paths of the scan ports at 6.666 ns on the placed layout, from the same report:

=========================== ========= ========= =====================================================
Path                        slow      fast      worst port and register
=========================== ========= ========= =====================================================
from ``scan_in``, setup     +1.056    +1.306    ``scan_in[0]`` to ``slot_bundle[22][15]``
from ``scan_in``, hold      +0.209    +0.053    ``scan_in[14]`` to ``slot_bundle[0][40]``
to ``scan_out``, setup      +0.693    +1.141    ``slot_bundle[5][41]`` to ``scan_out[15]``
to ``scan_out``, hold       +0.545    +0.197    ``slot_bundle[22][18]`` and ``[24][19]``
=========================== ========= ========= =====================================================

Global routing of this layout (``make mouths``) left no overflow at any channel mouth, and 25 tracks on 24 GCell edges over the whole die:

=========== ====== ======= ====== ======= ===== ========
Channel     mouth  height  nets   tracks  use   overflow
=========== ====== ======= ====== ======= ===== ========
tb_south    east   100.5   147    346     42%   0
tb_north    east   100.5   160    346     46%   0
ps01        west   120.9   248    416     60%   0
ps23        west   120.9   204    416     49%   0
rs_a        west   123.1   261    424     62%   0
rs_b        west   123.1   295    424     70%   0
eq          west   123.1   38     424     9%    0
eq          east   123.1   165    424     39%   0
=========== ====== ======= ====== ======= ===== ========

Hold of the forwarded clock in shift
------------------------------------

The first route of this layout missed hold by 3 ps at the fast corner in shift, at the port ``s_axil_aclk``. In shift that port carries core_clk through the divider's gate and is timed as data against the mean core_clk arrival (0.917 ns against 0.920 ns). The routed-layout ECO skipped port endpoints, so it now puts an ``sg13g2_buf_1`` ahead of the port buffer of any output port under the hold margin, where setup has 1 ns to spare. A buffer was chosen over a delay cell because the same wire is the forwarded clock in func mode, where the control outputs' hold was +0.084 ns. After the ECO, shift hold is +0.034 ns and func hold +0.043 ns (``s_axil_bvalid``), both at the fast corner:

.. code-block:: text

   eco before: setup 4.377 hold -0.003
   eco hold buffer before the port buffer of s_axil_aclk
   eco port hold buffers: 1
   eco after: setup 4.280 hold 0.034

The func pass of the ECO added the buffer of ``s_axis_tvalid`` and three delay cells at SRAM data pins, and sized up no driver, since no path was within 0.4 ns of setup.

Own checks
----------

These ran on the layout after the ECO.

=============================== ===================================================================
Check                           Result
=============================== ===================================================================
route checks                    pass: no unconstrained endpoint, no unmatched SDC name, 19 macros legal, no open supply pin, 158,730 nets routed, 0 router DRC, slack non-negative in both modes
equivalence                     pass: RTL to synthesis netlist (107 s), synthesis to routed netlist register by register (4 s)
scan flush                      pass: 16 chains of 1,106 to 1,109 flops
four-state reset                pass: no control output unknown, netlist and RTL, both divider phases
starting utilization            61.9% against 62%
SRAM input hold                 slow +0.172 ns (A_DIN), fast +0.069 ns (A_DIN), none negative
=============================== ===================================================================

The tree's latency at register clock pins, from ``make clock-report STAGE=6_final``:

=================== ====== ========== ========== ========== ==========
Group               pins   slow mean  slow range fast mean  fast range
=================== ====== ========== ========== ========== ==========
core_clk flops      17,558 1.859      0.155      0.830      0.078
core_clk SRAMs      19     1.741      0.199      0.779      0.093
axi_clk flops       161    1.852      0.089      0.810      0.039
=================== ====== ========== ========== ========== ==========

The whole sign-off run of this layout is in the sign-off runs record.

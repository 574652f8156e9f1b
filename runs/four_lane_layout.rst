Four-lane layout
================

The four-lane design was built from the committed RTL with ``LANES`` = 4 in a copy of ``sdd_pkg`` outside the repository (``make gds RTL_LIST=...``), through synthesis, floorplan, scan, placement, clock tree, routing, filler cells and the GDS merge. Synthesis gave 136,094 cells with 17,560 flops. The 62% outline is 3388 x 1697 um of core in a die of 3468 x 1727 um (5.99 mm2). Cells and macros fill 65% of the core after routing.

.. image:: placed_layout_1_0.png

Five runs were made in turn, each with one change, and each was judged on the routed layout:

=========================================== ======== ======== ======= ======= ==========
Run                                         placed   routed   routed  hold    global
                                            6.666 ns 6.896 ns 6.666   slow    overflow
=========================================== ======== ======== ======= ======= ==========
30 um corridors, 180 um column gap          -0.213   +0.274   +0.044  +0.010  14
40 um corridors                             -0.328   +0.202   -0.028  +0.130  9
floorplan keep-outs for the macro halos     -0.324   +0.161   -0.069  +0.127  7
setup repair margin 0.23 ns                 (same)   +0.305   +0.075  +0.166  8
Metal3 adjustment 0.4                       -0.341   +0.363   +0.133  +0.118  6
=========================================== ======== ======== ======= ======= ==========

Placed slack is timed with placement estimates and ideal clocks, routed slack with the flow's own extraction and propagated clocks, both at the slow corner with scan flops, clock gates, 5% OCV and uncertainty. They differ by about 0.1 ns from run to run for small changes. Detailed routing reported no violation in any run. The setup margin is the 0.23 ns step from 6.896 to 6.666 ns, so the last layout meets 6.666 ns by 0.133 ns before any ECO.

Last run
--------

Placed at 6.666 ns, the layout missed by 0.341 ns with a TNS of -11.06 ns, which is just outside the target of -0.33 ns. The misses by unit:

=========== ========= ======== ================================================================
Unit        endpoints WNS (ns) worst path
=========== ========= ======== ================================================================
lanes              35   -0.341 ``g_lane[0].u_lane.square_product[9]`` to ``residual[4]``
solver             14   -0.173 ``word[7]`` to ``u_from_integer.magnitude[45]``
reducer             1   -0.041 ``sum_group[0]`` to ``group_terms[140]``
labeler             1   -0.007 ``u_engine.arm_valid`` to ``u_engine.arm_bundle[10]``
=========== ========= ======== ================================================================

After the clock tree the WNS was +0.258 ns at 6.896 ns and +0.028 ns at 6.666 ns. The tree has 1.88 to 2.14 ns of latency and 254 ps of skew at the slow corner, and 660 hold buffers were added at a hold margin of 0.1 ns. After routing:

============================ ========= =========
Routed                       6.896 ns  6.666 ns
============================ ========= =========
setup WNS, slow corner       +0.363    +0.133
setup TNS, slow corner       0         0
hold WNS, slow corner        +0.118    +0.118
hold WNS, fast corner        +0.055    +0.055
============================ ========= =========

Scan ports in func mode at 6.666 ns (the 5.0 ns budget of the test port): from ``scan_in`` the slack is +0.943 ns for setup and +0.206 ns for hold at the slow corner (+0.052 ns hold at the fast corner), and to ``scan_out`` +0.785 ns and +0.419 ns (+0.150 ns fast). Every chain begins and ends within 162 um of the south test pins, so the ports keep this slack through the raise.

Hold at every SRAM input pin after routing, in ns:

======== ====== ====== ====== ====== ======
Corner   A_ADDR A_DIN  A_MEN  A_REN  A_WEN
======== ====== ====== ====== ====== ======
slow     0.225  0.118  0.233  0.268  0.290
fast     0.091  0.055  0.091  0.116  0.123
======== ====== ====== ====== ====== ======

The SRAM clock pins sit on the register tree and arrive 0.13 ns before the mean flop at the slow corner (1.809 against 1.940 ns), which helps the read paths and the input hold alike.

Channel mouths at global routing (nets across the mouth against the Metal3 and Metal5 tracks that global routing leaves there):

========= ===== ==== ====== ==== ========
Channel   mouth nets tracks use  overflow
========= ===== ==== ====== ==== ========
tb_south  east  202  346    58%  3
tb_north  east  184  346    53%  0
ps01      west  244  416    59%  0
ps23      west  221  416    53%  0
rs_a      west  242  424    57%  0
rs_b      west  256  424    60%  0
eq        west  62   424    15%  0
eq        east  163  424    38%  0
========= ===== ==== ====== ==== ========

Checks of the layout
--------------------

``scripts/check_floorplan.py`` passed all 16 of its checks on the placed and on the routed DEF: starting utilization 61.9%, macro places and orientations, 49 keep-outs, 286 pins on their edges, 17,560 scan flops on 16 chains of 1,097 to 1,098 flops, and routing on Metal2 to Metal5 with nothing on TopMetal2. On a copy of the placed DEF with ``u_labeler.g_rs[0].u_rs.u_macro`` turned to R0 and ``scan_in[0]`` moved to the north edge it failed as it should:

.. code-block:: text

   FAIL  macro places and orientations: u_labeler.g_rs[0].u_rs.u_macro R0 instead of MX
   FAIL  pin sides: scan_in[0] at (2013.1, 1727.1) not in the S window
   14 passed, 2 failed

``scripts/check_topmetal2.py`` found no shape on TopMetal2 in the merged GDS, and failed on a test layout with one TopMetal2 box.

Sign-off timing
---------------

``signoff run --only slack,electrical,clocks`` on the last layout (its own extraction, every mode and corner, configuration as in the repository but with the file list of the four-lane build) passed slack and clocks and failed electrical:

.. code-block:: text

   FAIL  electrical   18 of 19 items passed, 308 s
           fail port_buffers: 16 ports meet logic with no buffer or pad between: scan_out[0], ...
   PASS  slack        36 of 36 items passed, 310 s
   PASS  clocks       13 of 13 items passed, 637 s
   figures: period_ns=6.896 setup_slack_ns=0.22752 hold_slack_ns=0.018738

================= ======== ======== ========
Sign-off, ns      slow     typical  fast
================= ======== ======== ========
func setup        0.228    0.961    1.219
func hold         0.160    0.077    0.040
shift setup       4.708    4.747    4.765
shift hold        0.136    0.058    0.019
================= ======== ======== ========

The tree's latency is 2.13 ns, its skew 165 ps and the clock slew 56 ps at the typical corner. Sign-off's extraction reads setup 0.135 ns worse than the flow's, so the 0.23 ns margin over 6.896 ns is short by 2 ps there.

The scan outputs had been stitched straight to the last flop of each chain, so the stitching script now gives each its own buffer. The next sign-off found ``s_axis_tvalid`` without one: placement had turned its port buffer into an inverter, and timing repair after the tree had then removed that. The post-tree hook now keeps every buffer or inverter that stands alone on a port net. The rebuilt layout passed:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 250 s
   PASS  slack        36 of 36 items passed, 251 s
   figures: period_ns=6.896 setup_slack_ns=0.14308 hold_slack_ns=0.008282

It routed at +0.338 ns by the flow's extraction, with 6 tracks of global-route overflow and no router violation. Sign-off read 0.143 ns, so this layout falls 0.087 ns short of the 0.23 ns margin that the raise to 150 MHz needs, against 0.002 ns for the run before.

Open
----

Global routing keeps between 6 and 26 tracks of overflow from run to run, in a few GCells at the east mouth of the south tile-buffer channel and above the EQ pair. Placed timing is 0.011 ns outside its target, and the sign-off setup margin at 6.896 ns moves between 0.143 and 0.228 ns from run to run, below the 0.23 ns that the raise needs. DRC, LVS, antennas, IR drop and the scan shift simulation were not run on this layout, and eight lanes did not close (first-layout record).

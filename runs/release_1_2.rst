Release 1.2
===========

Release 1.2 takes the area out of the labeler at its cause, keeps the block's function bit for bit, lays the smaller netlist out in the outline that 62% gives for it, and repeats the 150 MHz timing ECO on the new base. Both databases are delivered, as before. Release 1.1 stays buildable from its own commit (1a6ab93), and its records stay in ``runs/``.

.. image:: routed_layout.png
   :width: 600

Area recovery
-------------

Release 1.1's labeler kept a region's statistics in parts, one per run, so a run that ended while its region lived on left a part that had to be carried to the region's next run end. Its arm table and orphan stage did that, and with the region line's 52-bit bundle per run they took 39,824 of the labeler's 63,333 cells in its unit synthesis (labeler section, Area). The region table keeps each open region whole in one entry, so an arm end needs no action. It was the first structure tried, and it met the goal of 140,000 cells on its own, so no second structure was needed.

Its RTL went through six revisions between commit 992b259 and the freeze at 31d845d, each with the labeler unit testbench at both lane counts and the locked bench passing with release 1.1's figures. The first revision met the cell goal but missed 4.666 ns in the engine's unit synthesis by more than 0.9 ns, and its trial layout, below, read -0.115 ns at 6.666 ns after the tree. The later ones took the table reads out of the third stage's cycle, shared the extremes' compares among the regions, summed the areas per set of items while the regions are found, and delayed the table's write decode by a cycle, which brought the engine alone to 0.51 ns short of 4.666 ns and the layout to +0.254 ns.

Cells by unit from a synthesis with the units kept apart (``SYNTH_KEEP_UNITS=1``, ``scripts/cells_by_unit.py``, buffers and ties aside), and the flat netlist that the flow and sign-off use:

=================== ================ ================ ============ ============
Unit                Release 1.1      Release 1.2      Flops 1.1    Flops 1.2
=================== ================ ================ ============ ============
labeler             71,576           48,595           10,290       7,616
solver              28,520           28,974           4,792        4,792
lanes               27,256           27,639           1,698        1,698
reducer             15,949           15,836           1,231        1,231
row surface         6,161            6,184            310          310
tile store          1,786            1,799            805          805
control             995              1,019            250          250
sequencer           757              750              196          196
output              523              552              147          147
loader              317              330              93           93
top level           315              327              0            0
clock and reset     12               12               7            7
buffers and ties    10,717           8,653            \-           \-
kept apart, total   164,884          140,670          19,819       17,145
flat (synth_cells)  163,579          137,393          19,819       17,145
=================== ================ ================ ============ ============

The release 1.1 column is the RTL of commit 8915dfa (the freeze 1cc5432), the release 1.2 column that of the freeze 31d845d, both synthesized at 6.666 ns. The flat netlist has 26,186 cells fewer, 16.0%, and 2,674 flops fewer. Units other than the labeler move by a few dozen cells between the two syntheses, because synthesis trades each unit's slack for area differently.

The labeler's intervals and offsets did not move. The locked bench gives 4,665 cycles for the workload interval, 4,792 for the densest maps, 3,640 for the output offset and 168 for the solve, release 1.1's figures, and at eight lanes, in a copy of the RTL with ``LANES`` set to 8, both releases give 2,617, 2,808, 2,103 and 168 cycles. No eight-lane layout was built.

Trial layouts and the freeze
----------------------------

Every run is ``make`` at eight threads, judged at global route with ``make mouths`` and after the clock tree with ``make timing STAGE=4_cts PERIOD=6.666``, slow corner, with scan flops, clock gates, derates and uncertainty in. Runs 0 to 6 used the first RTL of the region table (commit 992b259, 143,482 cells), the last row the frozen RTL.

===================================================== ======== ========== ========== ============== ============== ===========
Run                                                   Overflow Tree 6.666 Tree 6.896 Sign-off 6.896 Sign-off 6.666 Engine span
===================================================== ======== ========== ========== ============== ============== ===========
0: release 1.1's plan scaled to the new core          33 (5)   -0.148     +0.082     \-             \-             983 x 941
1: bus channels at 20%, tile-store and engine regions 401 (0)  -0.100     \-         \-             \-             872 x 994
2: gap between EQ and RS out of the engine region     39 (4)   +0.014     \-         \-             \-             865 x 983
3: partial-sum channels at 20%, taller engine region  36 (0)   -0.066     +0.164     \-             \-             828 x 1123
4: EQ pair side by side on the south edge             16 (0)   -0.115     +0.115     \-             \-             818 x 934
5: run 4 routed, route ECO of release 1.1             16 (0)   \-         \-         -0.158         -0.388         \-
6: run 5 with buffers after slow size-1 gates         16 (0)   \-         \-         -0.042         -0.272         \-
freeze 31d845d, run 4's floorplan                     0 (0)    +0.254     +0.484     +0.243         +0.013         781 x 922
===================================================== ======== ========== ========== ============== ============== ===========

Overflow is in tracks over the die at global route, with the worst mouth in parentheses. Slack is in ns and the engine span in um. The sign-off columns are sign-off's slack checks (``signoff run signoff/rubavu_sdd.toml --only slack,electrical``, and the same with ``CORE_PERIOD=6.666``), the engine span the 5% to 95% extent of the region engine's flops after placement.

- Release 1.1's 197 tracks in the north tile-buffer channel came from the solver. Of the 602 nets in the overflowing cells, 179 were the solver's, and the gap between the tile-buffer columns held 429 of its cells, which pushed the second set's bank mux west of the gap. The tile-buffer and partial-sum channels now take cells only to 20% of their area, since they hold only the capture registers and the buses, and global placement keeps the tile store in the gap between the columns (run 1). That left 401 tracks in the 180 um gap between the EQ pair and the RS column, almost all the engine's own nets.
- Run 2 kept the engine out of that gap, which gave +0.014 ns but spilled its cells to the mouth of ``rs_b``. Run 3 closed the mouths and the engine grew into an L round the EQ sandwich, with paths of 520 to 580 um.
- Run 4 stood the EQ pair side by side on the south edge with its pins facing the engine, which sits between the EQ row and the RS column. This left 16 tracks over the die, all inside the engine, and no mouth above 68% of its tracks. Its floorplan is the release's.
- Runs 5 and 6 routed run 4 with release 1.1's route ECO and with buffers after the kit's size-1-only gates, and missed 6.896 ns at sign-off on the engine's third stage (a ``nand4_1`` across 340 um of the engine took 1.39 ns). The paths were 51 to 63 gates deep, about 6.1 ns of data path, so they were mended in the RTL, as review finding R4 asks, and run 6's route ECO was not kept.

On the frozen RTL the tree meets 6.666 ns with +0.254 ns (TNS 0, hold +0.079 ns at the fast corner), which is the freeze condition of R4. Its global route ends with no overflow at all, and ``make mouths`` reads ``global-route overflow: 0 tracks over the die, 0 at the worst mouth``:

========== ====== ====== ====== ====== ===== ========
Channel    Mouth  Height Nets   Tracks Use   Overflow
========== ====== ====== ====== ====== ===== ========
tb_south   east   130.7  182    450    40%   0
tb_north   east   130.7  171    450    38%   0
ps01       west   120.9  305    416    73%   0
ps23       west   120.9  306    416    74%   0
rs_a       west   142.0  278    489    57%   0
rs_b       west   142.0  297    489    61%   0
========== ====== ====== ====== ====== ===== ========

The router writes its congestion report only where edges overflow, so ``make mouths`` now reads the router's final congestion table where the report is missing, and passes there only on a table of no overflow. The utilization check gives ``PASS  starting utilization 62.0% against 62% +/- 1 points`` on the freeze layout. Given release 1.1's placed layout and the frozen netlist (``scripts/check_utilization.py --def`` of release 1.1's ``3_place.def`` ``--synth`` of the freeze's ``1_synth.v``) it prints ``FAIL  starting utilization 55.8% against 62% +/- 1 points``, so the release 1.1 core no longer fits the netlist. The core of the freeze, 3384.96 x 1693.44 um, is pinned by ``FROZEN_CORE``, and the layout built with it is the same DEF, byte for byte.

The route checks (``make check-route``) pass with setup +0.167 ns and hold +0.034 ns in func at 6.896 ns on the flow's mended extraction (run record Flow and sign-off timing), ``make equivalence`` proves the RTL equal to the synthesized netlist (84 s) and that to the routed one (3 s), and the floorplan and scan check passes 16 items. The thinnest hold at sign-off is an output of the control port (``s_axil_rvalid``, +0.033 ns). The thinnest SRAM input is ``A_ADDR[3]`` of ``g_rs[3]`` at +0.067 ns at the fast corner, and the SRAM data inputs read +0.092 ns in the flow's clock report, against release 1.1's +0.066 ns.

Timing ECO to 150 MHz
---------------------

``make eco`` on a copy of the routed base, with the ECO scripts given the kit's via resistance (run record Flow and sign-off timing) and their margins of 0.06 ns unchanged. Slack is in ns at 6.666 ns with the ECO's own extraction, and touched counts the instances added, resized or moved against the start, fill cells aside, out of 6,371 (4% of the new base's 159,282 instances):

========= ============== ============== =============== =============== ============= ============= ===== ======= ======= ===== ========== === ========
Round     Setup WNS func Setup TNS func Setup WNS shift Setup TNS shift Hold WNS slow Hold WNS fast Added Removed Resized Moved Touched    DRC Overflow
========= ============== ============== =============== =============== ============= ============= ===== ======= ======= ===== ========== === ========
0 (start) -0.063         -0.078         +4.209          0.000           +0.179        +0.034        0     0       0       0     0 of 6371  \-  \-
1         -0.065         -0.082         +4.208          0.000           +0.202        +0.050        3     0       0       0     3 of 6371  0   1
2         +0.006         0.000          +4.208          0.000           +0.202        +0.050        3     0       7       0     10 of 6371 0   2
========= ============== ============== =============== =============== ============= ============= ===== ======= ======= ===== ========== === ========

- Round 0 found 11 setup ends under the margin, all in the region engine, down to -0.063 ns at ``r2_root_below[0][2]`` from ``slot_index[17][4]``, with weak drivers (six stages over 0.3 ns on size 1 or 2) and three wire hops over 150 um. Its repair found no move to make there. It put a ``sg13g2_dlygate4sd1_1`` before each of three control-port outputs (``s_axil_rvalid``, ``s_axil_rdata[30]`` and ``s_axil_rdata[31]``, from +0.034 ns).
- Round 1 resized seven cells of the engine's paths and lifted the worst end to +0.006 ns. Round 2 found nothing that it could change, so the rounds ended there. The forwarded clock ``s_axil_aclk`` stays at +0.050 ns of hold, because its net belongs to the frozen clock network.
- The incremental routes left one and two gcell edges over the adjusted capacity, and detailed routing ended with no violation.

The ECO's extraction reads the engine's paths 0.045 to 0.084 ns worse than sign-off. Sign-off's slack check of the base at 6.666 ns, the ECO's start, read setup +0.013 ns and hold +0.033 ns, and of the 150 MHz database +0.080 ns and +0.067 ns, with every slack and electrical item passing.

Hand-off views
--------------

``make views`` wrote the views of both databases in the working tree, each corner's SPEF and SDC in a session of its own and each corner's timing model in one more, and OpenROAD read every view back once (``build/views/*/readback.txt``). The abstracts are 3465.6 x 1723.68 um with the same 286 signal pins in both databases, and the integration notes give the figures that the chip needs.

make signoff from a fresh clone
-------------------------------

A fresh clone of commit 5ede95d with an empty ``build/`` ran ``make`` (exit 0 in 315 s) and then ``make signoff SIGNOFF_FLAGS=--record`` (exit 0 in 4,427 s). The clone built the same 145 MHz and 150 MHz DEF files as the working tree, byte for byte. Both configurations gave SIGNOFF PASS, and every check of our own passed on both databases.

Sign-off of the 145 MHz database (``signoff run signoff/rubavu_sdd.toml --record``) and of the 150 MHz database (``signoff run signoff/rubavu_sdd_150.toml --record``), one verdict line each:

.. code-block:: text

   SIGNOFF PASS rubavu_sdd: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS rubavu_sdd_150: 29 passed; not applicable: lock, rebuilt, levels, faults, record

Floorplan and scan check of the 145 MHz database (``scripts/check_floorplan.py`` on ``6_final.def``):

.. code-block:: text

   PASS  starting utilization: 62.0% against 62% +/- 1 point
   PASS  placed utilization: 65.2% (at most 80%)

Channel mouths of the 145 MHz database at global route (``make mouths``):

.. code-block:: text

   PASS  no channel mouth overflows at global route

Unit tests of the surviving mutants on patched copies of the RTL (``make mutant-tests``, in the working tree as said below):

.. code-block:: text

   4 caught, 0 missed

The record check was not applicable because the run wrote ``runs/signoff.csv`` (21 figures of each configuration). The lock check was not applicable because the clone lay where the locked limits are not beside it; ``signoff lock`` in the working tree gave ``LOCK PASS`` on the same files. The mutant tests' line is from the working tree, after the rows of mutants 98 and 90 were added; the clone's own ``make mutant-tests`` ran the two rows of commit 5ede95d and printed ``2 caught, 0 missed``. The 145 MHz run's last check ended after 1,969 s and the 150 MHz run's after 2,070 s. Sign-off's equivalence of the RTL and the synthesized netlist left 1,383 of 56,236 compare points to 20,000 random cycles.

Release runs
------------

A second fresh clone, of commit b42c2e0 with the unit tests of mutants 98 and 90 and placed beside the locked limits, ran ``make`` (exit 0 in 312 s) and then ``make signoff SIGNOFF_FLAGS=--release``, which runs ``signoff run --release`` on each configuration together with every check of our own. It ended with exit status 0 after 4,307 s, and built the same DEF files as the first clone and the working tree.

Sign-off of the 145 MHz database (``signoff run signoff/rubavu_sdd.toml --release``) and of the 150 MHz database (``signoff run signoff/rubavu_sdd_150.toml --release``), one verdict line each:

.. code-block:: text

   SIGNOFF PASS rubavu_sdd: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS rubavu_sdd_150: 31 passed; not applicable: rebuilt, levels, faults

Unit tests of the surviving mutants on patched copies of the RTL (``make mutant-tests``):

.. code-block:: text

   4 caught, 0 missed

Both runs passed the lock check against the locked limits and testbench and the record check against ``runs/signoff.csv`` (23 and 24 items), and every figure equalled the first run's. The 145 MHz run's last check ended after 1,930 s and the 150 MHz run's after 1,964 s, with a CI rehearsal beside the first part of the 145 MHz run. The README's figures come from this run, and the release commit differs from b42c2e0 only in documents.

Excerpts of the check lines of the release run follow, as printed by the ``make signoff SIGNOFF_FLAGS=--release`` of b42c2e0 and in its order, each under the database and the check that printed it. Notes, tables, timings and some verdict lines are left out, and so are the 150 MHz database's own checks.

Sign-off of the 145 MHz database, ``signoff run signoff/rubavu_sdd.toml --release``:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 31 s
   PASS  structure    7 of 7 items passed, 90 s
   PASS  placement    3 of 3 items passed, 144 s
   PASS  bench        14 of 14 items passed, 149 s
   PASS  grid         7 of 7 items passed, 204 s
   PASS  crossings    3 of 3 items passed, 230 s
   PASS  antenna      1 of 1 items passed, 233 s
   PASS  coverage     3 of 3 items passed, 262 s
   PASS  equiv        6 of 6 items passed, 314 s
   PASS  parasitics   3 of 3 items passed, 463 s
   PASS  electrical   19 of 19 items passed, 464 s
   PASS  slack        36 of 36 items passed, 468 s
   PASS  corners      12 of 12 items passed, 473 s
   PASS  macros       19 of 19 items passed, 617 s
   PASS  gatesim      22 of 22 items passed, 667 s
   PASS  exceptions   3 of 3 items passed, 772 s
   PASS  constrained  19 of 19 items passed, 779 s
   PASS  clocks       13 of 13 items passed, 785 s
   PASS  mutants      2 of 2 items passed, 796 s
   PASS  sdc          20 of 20 items passed, 798 s
   PASS  power        3 of 3 items passed, 890 s
   PASS  routing      6 of 6 items passed, 967 s
   PASS  ir           2 of 2 items passed, 1260 s
   PASS  lvs          13 of 13 items passed, 1378 s
   PASS  drc          3 of 3 items passed, 1400 s
   PASS  rtl          7 of 7 items passed, 1930 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS rubavu_sdd: 30 passed; not applicable: frozen, rebuilt, levels, faults

Floorplan and scan check of the 145 MHz database (``scripts/check_floorplan.py`` on ``6_final.def``):

.. code-block:: text

   PASS  aspect 2:1: core 3384.96 x 1693.44 um
   PASS  starting utilization: 62.0% against 62% +/- 1 point
   PASS  every instance placed
   PASS  placed utilization: 65.2% (at most 80%)
   PASS  macro places and orientations
   PASS  pin sides: 286 pins
   PASS  every flop a scan flop: 17145 scan flops
   PASS  chain ends near the test pins: farthest end 440 um (at most 1000)
   PASS  no chain ends on a synchronizer's first stage
   PASS  signal layers Metal2 to Metal5: Metal2 to Metal5
   PASS  no signal wire above Metal5: 2648105 wire segments read
   PASS  no supply wire on TopMetal2: 91 TopMetal1 shapes

TopMetal2 check of the 145 MHz database's GDS (``scripts/check_topmetal2.py``):

.. code-block:: text

   PASS  nothing on TopMetal2 in rubavu_sdd

Scan flush of the 145 MHz database's final netlist (``scripts/scan_flush.py`` in ``make own-checks``):

.. code-block:: text

   PASS  chain  0: 1071 flops, 66 bits compared, 0 wrong
   PASS  chain  1: 1072 flops, 65 bits compared, 0 wrong
   PASS  chain  2: 1071 flops, 66 bits compared, 0 wrong
   PASS  chain  3: 1072 flops, 65 bits compared, 0 wrong
   PASS  chain  4: 1071 flops, 66 bits compared, 0 wrong
   PASS  chain  5: 1072 flops, 65 bits compared, 0 wrong
   PASS  chain  6: 1071 flops, 66 bits compared, 0 wrong
   PASS  chain  7: 1072 flops, 65 bits compared, 0 wrong
   PASS  chain  8: 1072 flops, 65 bits compared, 0 wrong
   PASS  chain  9: 1071 flops, 66 bits compared, 0 wrong
   PASS  chain 10: 1072 flops, 65 bits compared, 0 wrong
   PASS  chain 11: 1071 flops, 66 bits compared, 0 wrong
   PASS  chain 12: 1072 flops, 65 bits compared, 0 wrong
   PASS  chain 13: 1071 flops, 66 bits compared, 0 wrong
   PASS  chain 14: 1072 flops, 65 bits compared, 0 wrong
   PASS  chain 15: 1072 flops, 65 bits compared, 0 wrong

Four-state reset check of the same netlist (``scripts/reset_x_check.py --netlist``):

.. code-block:: text

   PASS  divider phase 0, s_axil_aclk: known throughout
   PASS  divider phase 0, s_axis_tready: known throughout
   PASS  divider phase 0, m_axis_tvalid: known throughout
   PASS  divider phase 0, m_axis_tlast: known throughout
   PASS  divider phase 0, m_axis_tuser: known throughout
   PASS  divider phase 0, s_axil_awready: known throughout
   PASS  divider phase 0, s_axil_wready: known throughout
   PASS  divider phase 0, s_axil_bvalid: known throughout
   PASS  divider phase 0, s_axil_arready: known throughout
   PASS  divider phase 0, s_axil_rvalid: known throughout
   PASS  divider phase 0, irq: known throughout
   PASS  divider phase 1, s_axil_aclk: known throughout
   PASS  divider phase 1, s_axis_tready: known throughout
   PASS  divider phase 1, m_axis_tvalid: known throughout
   PASS  divider phase 1, m_axis_tlast: known throughout
   PASS  divider phase 1, m_axis_tuser: known throughout
   PASS  divider phase 1, s_axil_awready: known throughout
   PASS  divider phase 1, s_axil_wready: known throughout
   PASS  divider phase 1, s_axil_bvalid: known throughout
   PASS  divider phase 1, s_axil_arready: known throughout
   PASS  divider phase 1, s_axil_rvalid: known throughout
   PASS  divider phase 1, irq: known throughout

Four-state reset check of the frozen RTL (``scripts/reset_x_check.py --rtl``):

.. code-block:: text

   PASS  divider phase 0, s_axil_aclk: known throughout
   PASS  divider phase 0, s_axis_tready: known throughout
   PASS  divider phase 0, m_axis_tvalid: known throughout
   PASS  divider phase 0, m_axis_tlast: known throughout
   PASS  divider phase 0, m_axis_tuser: known throughout
   PASS  divider phase 0, s_axil_awready: known throughout
   PASS  divider phase 0, s_axil_wready: known throughout
   PASS  divider phase 0, s_axil_bvalid: known throughout
   PASS  divider phase 0, s_axil_arready: known throughout
   PASS  divider phase 0, s_axil_rvalid: known throughout
   PASS  divider phase 0, irq: known throughout
   PASS  divider phase 1, s_axil_aclk: known throughout
   PASS  divider phase 1, s_axis_tready: known throughout
   PASS  divider phase 1, m_axis_tvalid: known throughout
   PASS  divider phase 1, m_axis_tlast: known throughout
   PASS  divider phase 1, m_axis_tuser: known throughout
   PASS  divider phase 1, s_axil_awready: known throughout
   PASS  divider phase 1, s_axil_wready: known throughout
   PASS  divider phase 1, s_axil_bvalid: known throughout
   PASS  divider phase 1, s_axil_arready: known throughout
   PASS  divider phase 1, s_axil_rvalid: known throughout
   PASS  divider phase 1, irq: known throughout

Utilization check of the 145 MHz database (``scripts/check_utilization.py`` on ``3_place.def`` and ``1_synth.v``):

.. code-block:: text

   PASS  starting utilization 62.0% against 62% +/- 1 points

Route checks of the 145 MHz database at 6.896 ns (``make check-route``):

.. code-block:: text

   PASS  session func: exit status 0
   PASS  sdc func: 0 messages in reading the SDC, 0 unmatched names in 16 stage logs
   PASS  unconstrained func: 0 endpoints without a check, 2 bounded by a path delay, 1 clock ports, 3 of 3 listed names read
   PASS  session shift: exit status 0
   PASS  sdc shift: 0 messages in reading the SDC
   PASS  unconstrained shift: 0 endpoints without a check, 0 bounded by a path delay, 0 clock ports, 0 of 0 listed names read
   PASS  setup func slow: worst slack 0.167 ns
   PASS  setup func fast: worst slack 1.210 ns
   PASS  hold func slow: worst slack 0.179 ns
   PASS  hold func fast: worst slack 0.034 ns
   PASS  setup shift slow: worst slack 4.227 ns
   PASS  setup shift fast: worst slack 4.554 ns
   PASS  hold shift slow: worst slack 0.202 ns
   PASS  hold shift fast: worst slack 0.053 ns

Channel mouths of the 145 MHz database at global route (``make mouths``):

.. code-block:: text

   PASS  no channel mouth overflows at global route

Sign-off of the 150 MHz database, ``signoff run signoff/rubavu_sdd_150.toml --release``:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 24 s
   PASS  placement    3 of 3 items passed, 76 s
   PASS  structure    7 of 7 items passed, 90 s
   PASS  bench        14 of 14 items passed, 140 s
   PASS  grid         7 of 7 items passed, 140 s
   PASS  antenna      1 of 1 items passed, 155 s
   PASS  crossings    3 of 3 items passed, 202 s
   PASS  equiv        6 of 6 items passed, 266 s
   PASS  coverage     3 of 3 items passed, 272 s
   PASS  parasitics   3 of 3 items passed, 381 s
   PASS  electrical   19 of 19 items passed, 386 s
   PASS  slack        36 of 36 items passed, 394 s
   PASS  corners      12 of 12 items passed, 394 s
   PASS  macros       19 of 19 items passed, 498 s
   PASS  gatesim      22 of 22 items passed, 596 s
   PASS  exceptions   3 of 3 items passed, 627 s
   PASS  clocks       13 of 13 items passed, 627 s
   PASS  constrained  19 of 19 items passed, 627 s
   PASS  sdc          20 of 20 items passed, 628 s
   PASS  mutants      2 of 2 items passed, 689 s
   PASS  frozen       6 of 6 items passed, 692 s
   PASS  power        3 of 3 items passed, 705 s
   PASS  routing      6 of 6 items passed, 1095 s
   PASS  ir           2 of 2 items passed, 1125 s
   PASS  lvs          13 of 13 items passed, 1421 s
   PASS  drc          3 of 3 items passed, 1457 s
   PASS  rtl          7 of 7 items passed, 1964 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        9 of 9 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS rubavu_sdd_150: 31 passed; not applicable: rebuilt, levels, faults

Release 1.1 and 1.2
-------------------

Release 1.1's figures are from its run record (the ``make signoff`` of commit 46126b5, ``make mouths`` and its ECO's rounds table). Release 1.2's are from the ``make signoff`` of commit 5ede95d above, ``make mouths`` and the rounds table above. Slack is sign-off's, in ns, at 6.896 ns for the 145 MHz database and 6.666 ns for the 150 MHz one.

======================================= ======================== ========================
Figure                                  Release 1.1              Release 1.2
======================================= ======================== ========================
synthesized cells (synth_cells)         163,579                  137,393
registers                               19,819                   17,145
labeler, unit synthesis                 63,339 (10,290)          40,794 (7,616)
die                                     3645.6 x 1814.4 um,      3465.6 x 1723.68 um,
                                        6.61 mm2                 5.97 mm2
core                                    3564.96 x 1784.16 um     3384.96 x 1693.44 um
starting utilization                    61.9%                    62.0%
placed utilization, routed layout       65.1%                    65.2%
global-route overflow, die              197 tracks               0
global-route overflow, worst mouth      0 (69% of tracks)        0 (74% of tracks)
setup WNS, TNS, 145 MHz                 +0.157, 0                +0.243, 0
setup WNS at 6.666 ns before the ECO    -0.073 (TNS -0.522)      +0.013, 0
setup WNS, TNS, 150 MHz                 +0.029, 0                +0.080, 0
hold WNS, 145 MHz                       +0.041 (control port     +0.033 (control port
                                        output)                  output)
hold WNS, 150 MHz                       +0.064                   +0.067
thinnest SRAM input hold, fast, 145 MHz +0.066 (A_DIN)           +0.067 (A_ADDR)
power, workload run, 145 / 150 MHz      116.6 / 120.6 mW         107.3 / 111.0 mW
IR drop VDD, VSS, 145 MHz               0.068%, 0.071%           0.084%, 0.082%
IR drop VDD, VSS, 150 MHz               0.071%, 0.074%           0.087%, 0.085%
ECO rounds                              2                        2
ECO touched (added, resized, moved)     91 (5, 74, 12) of 7,546  10 (3, 7, 0) of 6,371
whole sign-off, 145 / 150 MHz           2,699 / 2,610 s (with    1,969 / 2,070 s (in the
                                        --record, alone)         make signoff)
======================================= ======================== ========================

The netlist lost 16.0% of its cells, the die 9.7% of its area, and the power of the workload run 8%. Setup gained 0.086 ns at 145 MHz and 0.051 ns at 150 MHz, and the 145 MHz database already meets 6.666 ns at sign-off, so the ECO touched ten instances where it touched 91. The thinnest hold lost 8 ps at an output of the control port, which the buffer on the forwarded clock sets (run record Flow and sign-off timing), and the IR drop rose by about 0.015 points on a grid of fewer stripes, far inside 3%. Release 1.1's sign-off times are of runs made alone, release 1.2's of the runs inside ``make signoff``. A mutant check and a few mutant proofs of ours ran beside the 145 MHz run for part of its time, so its time is not that of a run made alone.

Not run or not checked
----------------------

- No eight-lane layout was built. The eight-lane figures of the labeler section are unit synthesis and simulation only, and the eight-lane labeler misses 6.666 ns by 0.93 ns in unit synthesis.
- The region table's worst-case maps (the carried regions and the shifted checkerboard) run in the labeler unit testbench, not in the locked block bench, which cannot take a new map.
- The surviving mutant 90 in the region engine changes no output, by the argument of the verification plan (Mutants), and its proofs stayed undecided. The labeler unit testbench catches it at the table ports instead.
- The kit's extra DRC rules and density were not run, and the SRAMs are black boxes to DRC and LVS.
- The 150 MHz ECO's margins of 0.06 ns were not derived again after its extraction got the kit's via resistance.

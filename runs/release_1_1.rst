Release 1.1
===========

Release 1.1 lays the netlist of the RTL freeze (commit 1cc5432) out again in the outline that 62% starting utilization gives, and repeats the 150 MHz timing ECO on the new routed base. The RTL, the testbench and the constraints are those of release 1.0. Both databases are delivered, as before. Release 1.0 stays buildable from its own commit, and its records (run records Release 1.0, Sign-off runs, Timing ECO rounds to 150 MHz and Hand-off views) describe its layout.

.. image:: routed_layout.png
   :width: 600

Outline
-------

The specification (Floorplan) sizes the core once, to 62% of the frozen netlist with its scan flops and macros: 2.602 mm2 of cells and 1.338 mm2 of macros need 6.35 mm2, which at 2:1 on the site and row grid is a core of 3564.96 x 1784.16 um and a die of 3645.6 x 1814.4 um (6.61 mm2) with the routing corridors. The netlist fills it to 61.9% at the start. ``scripts/check_utilization.py`` and the floorplan check hold the start to 62% within one point in both directions. On the layout of release 1.0 the utilization check printed ``FAIL  starting utilization 68.5% against 62% +/- 1 points`` and exited with status 1, and the floorplan check failed the same item.

Layout runs
-----------

Each run was made with ``make gds`` at eight threads in the working tree, on the synthesized netlist of the freeze, and judged with ``make mouths`` on its global route and with sign-off's slack check (``signoff run --only slack,electrical``) at 6.896 ns and, with ``CORE_PERIOD=6.666`` in the environment, at 6.666 ns. Overflow is in tracks over the die and at the worst channel mouth, from the global router's congestion report. Slack is in ns at the slow corner, hold at the fast corner, both from sign-off's slack check:

=================================== ================= ============ ============ ========= =============
Run                                 Overflow (mouth)  Setup 6.896  Setup 6.666  Hold      ECO start
=================================== ================= ============ ============ ========= =============
release 1.0 layout (68.5%)          869 (1)           +0.321       +0.091       +0.053    +0.019
A: 62% core, wider channels and     62 (1)            not run      not run      not run   not run
gaps
B: A with thin mouth zones          197 (0)           +0.088       -0.142       +0.044    -0.116
(355f6fe)
C: B with route-ECO margins 0.7     197 (0)           +0.157       -0.073       +0.041    -0.056
and 0.08 ns (707f09d)
D: C with size-2 buffers to size 4  197 (0)           +0.087       -0.143       +0.041    not run
(not kept)
=================================== ================= ============ ============ ========= =============

The ECO start is the worst func setup at 6.666 ns that the first round of ``make eco`` read with its own extraction. The release 1.0 row is from its own records (run records Arm-table layout and Timing ECO rounds to 150 MHz).

- Run A widened the tile-buffer channels from 100 to 130 um, the gap between the tile-buffer columns from 180 to 240 um, the RS and EQ channels from 120 to 140 um and the gap between the EQ pair and the RS column from 180 to 220 um (specification, Floorplan). Overflow over the die fell from 869 to 62 tracks; on release 1.0's layout it lay in the tile-buffer channels where they meet the gap between the columns. The east mouth of ``tb_south`` still overflowed by one track: 392 nets crossed it, against 304 before, 102 of them the labeler's, whose cells the placer had put in the channel's east end. Its route ECO read +0.375 ns at 6.896 ns; its slack check was stopped once run B was under way.
- Run B gave the last 80 um before each mouth a placement density of 20%, against the channel's 50%. No mouth overflows: ``tb_south``'s east mouth carries 312 nets on 450 tracks (69%). The overflow over the die rose to 197 tracks: 178 horizontal and 13 vertical in the north tile-buffer channel at the west column's east end, where the buses of both columns turn into the gap between the columns, and 6 elsewhere. Detailed routing ends clean. Sign-off read the region engine's worst path 0.32 ns below the route ECO's own reading (+0.088 against +0.408 ns at 6.896 ns), and the tile buffers' and RS data pins 19 ps below it at the fast corner.
- Run C raised the route ECO's setup margin from 0.4 to 0.7 ns and its hold margin from 0.06 to 0.08 ns, by those two gaps. The ECO sized 566 drivers of size 1 up one size and put 11 delay cells before data pins. Setup at 6.896 ns rose to +0.157 ns and at 6.666 ns to -0.073 ns. The thinnest hold is now an output port of the control interface (``s_axil_rdata[24]``, +0.041 ns), and the SRAM inputs read +0.081 ns at the fast corner in the clock report.
- Run D also took buffers and inverters of size 2 on the paths inside the margin to size 4, since run C's worst path was a chain of seven repair buffers of sizes 1 and 2 from one register across the engine (2.7 ns). It sized 730 drivers and lost 70 ps at 6.896 ns, so it was not kept.

The worst setup path at both periods is still in the region engine's second stage: from ``r1_item_straddle[1]`` through a chain of repair buffers that carries it across the engine to ``r2_upper_sums``. The engine's 5,531 flops span about 1,200 by 1,100 um in both layouts (5% to 95% of their places), so the wider core did not shorten that chain, and at 6.896 ns run C has 0.164 ns less setup than release 1.0. It meets 6.896 ns, and the ECO mends it at 6.666 ns (below). Run C is the release 1.1 layout. It was built again with the committed scripts and gave the same DEF and database, byte for byte.

Global route of the release layout
----------------------------------

``make mouths`` on run C, the ECO's scripts and the final commit's layout alike:

========== ====== ====== ====== ====== ===== ========
Channel    Mouth  Height Nets   Tracks Use   Overflow
========== ====== ====== ====== ====== ===== ========
tb_south   east   130.7  312    450    69%   0
tb_north   east   130.7  256    450    57%   0
ps01       west   120.9  218    416    52%   0
ps23       west   120.9  211    416    51%   0
rs_a       west   142.0  257    489    53%   0
rs_b       west   142.0  210    489    43%   0
eq         west   142.0  80     489    16%   0
eq         east   142.0  88     489    18%   0
========== ====== ====== ====== ====== ===== ========

``global-route overflow: 197 tracks over the die, 0 at the worst mouth``. On the global route of release 1.0 the same script now prints ``FAIL  a channel mouth overflows by 1 tracks at global route`` and exits with status 1; it also fails when the congestion report is missing.

Timing ECO to 150 MHz
---------------------

``make eco`` on a copy of the new routed base, with the ECO scripts of release 1.0 (commit fb11b07). The rounds table is ``build/flow/eco_150/rounds.rst``, which ``tools/eco_rounds.py`` writes. Slack is in ns at 6.666 ns with the ECO's own extraction, hold the worst of both modes at each corner, and touched counts the instances added, resized or moved against the start, fill cells aside, out of 7,546 (4% of the new base's 188,671 instances):

========= ============== ============== =============== =============== ============= ============= ===== ======= ======= ===== ========== === ========
Round     Setup WNS func Setup TNS func Setup WNS shift Setup TNS shift Hold WNS slow Hold WNS fast Added Removed Resized Moved Touched    DRC Overflow
========= ============== ============== =============== =============== ============= ============= ===== ======= ======= ===== ========== === ========
0 (start) -0.056         -0.415         +4.144          0.000           +0.202        +0.043        0     0       0       0     0 of 7546  \-  \-
1         +0.049         0.000          +4.144          0.000           +0.202        +0.061        5     0       73      12    90 of 7546 0   0
2         +0.064         0.000          +4.144          0.000           +0.202        +0.061        5     0       74      12    91 of 7546 0   0
========= ============== ============== =============== =============== ============= ============= ===== ======= ======= ===== ========== === ========

- Round 0 found 37 setup ends under the 0.06 ns margin, 36 of them in the region engine, down to -0.056 ns at ``r2_upper_sums[58]`` from ``r1_item_straddle[1]``. Its cause report names weak drivers (six stages over 0.3 ns on size 1 or 2), three wire hops over 150 um and a chain of eleven buffers on the worst path; the other end was the reducer's ``group_terms[136]`` at +0.053 ns, with weak drivers. Timing repair, limited to sizing, buffer moves, pin swaps and buffer removal, resized 73 cells, and the legalizer moved 12 of them to legal sites. It also found five hold ends under the margin at the fast corner: four outputs of the control port (``s_axil_rdata[24]``, ``s_axil_bvalid``, ``s_axil_rdata[29]`` and ``s_axil_rdata[16]``, from +0.043 ns) and ``A_DIN[24]`` of the tile buffer ``u_tb_b2``. Each got a ``sg13g2_dlygate4sd1_1``.
- Round 1 found two setup ends of the same path under the margin at +0.049 ns and resized one more cell.
- Round 2 found nothing under either margin, so the rounds ended there. Shift timing did not change in any round.

The router reported no DRC violation after any round, and no round's incremental route stored congestion. ``make eco`` took 185 s at four threads, the final stage and GDS included. The ECO's scripts were not changed, since no round's report gave a reason to. The table's script was: on run B's base, whose ECO took three rounds from -0.116 to +0.064 ns and touched 118 instances, one round's repair took the detailed wires off 1,693 nets that it tried and took back, the router then reported nine gcell edges over the adjusted capacity by 10 tracks with free tracks of the real capacity, and ``make eco`` ended with ``FAIL  no overflow figure``. ``tools/eco_rounds.py`` now reads that report as the overflow.

Sign-off's slack check on this database (``signoff run signoff/rubavu_sdd_150.toml --only slack,electrical``) passed all 36 slack items and 19 electrical items, with setup +0.029 ns and hold +0.064 ns, so the ECO's reading of +0.064 ns is 35 ps above sign-off's at the worst setup end.

Hand-off views
--------------

``make views`` wrote the views of both new databases in the working tree, each corner's SPEF and SDC in a session of its own and each corner's timing model in one more, from the constraints without the ports' driving cells, and OpenROAD read every view back once. It took 576 s at four threads. The lines of ``build/views/*/readback.txt``, in ns:

======== ====== ================================ ============== ============== ============================
Database Corner Netlist read back                Abstract       Liberty        Timing read back
======== ====== ================================ ============== ============== ============================
145 MHz  slow   400,592 instances, 286 ports     3645.60 x      286 pins       setup +0.175, hold +0.157
                                                 1814.40 um
145 MHz  typ    with supply pins, 288 ports      same           286 pins       setup +0.986, hold +0.072
145 MHz  fast   400,592 instances, 286 ports     same           286 pins       setup +1.229, hold +0.025
150 MHz  slow   400,575 instances, 286 ports     same           286 pins       setup +0.064, hold +0.202
150 MHz  typ    with supply pins, 288 ports      same           286 pins       setup +0.765, hold +0.101
150 MHz  fast   400,575 instances, 286 ports     same           286 pins       setup +0.999, hold +0.041
======== ====== ================================ ============== ============== ============================

The instance counts include the fill cells; the 150 MHz database has 17 fewer, since fill cells made room for the ECO's five delay cells and its larger sizes. Each abstract carries ``VDD`` and ``VSS`` on TopMetal1. The models give the delay from ``core_clk`` to ``s_axil_aclk`` at their smallest input slew and load as 2.348 ns (slow), 1.474 ns (typical) and 0.991 ns (fast) in both databases.

Sign-off with --record
----------------------

``signoff run signoff/rubavu_sdd.toml --record -j 8`` on the 145 MHz layout in the working tree (commit fb2d5b0 with the layout pictures of 1dcb34b) ended with ``SIGNOFF PASS rubavu_sdd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record`` after 2,699 s. It read setup +0.157 ns and hold +0.041 ns at 6.896 ns, the die at 6.6146e6 um2 inside the die goal of 6.50 to 6.75 mm2, and wrote its 21 figures to ``runs/signoff.csv``, which commit d888531 holds. Sign-off's slack check at 6.666 ns on the same layout (``CORE_PERIOD=6.666 signoff run signoff/rubavu_sdd.toml --only slack``, 455 s at four jobs), the ECO's start, failed setup at the slow corner in func, as expected before the ECO: -0.073 ns from ``r1_item_straddle[1]`` to ``r2_upper_sums[58]``, with 17 of 40,813 endpoints short by 0.522 ns in all, every one in the region engine. The other 35 items passed. Hold was +0.041 ns at an output of the control port (``s_axil_rdata[24]``, func, fast), and the thinnest SRAM data pin read +0.066 ns at the fast corner (``A_DIN[29]`` of ``u_tb_a0``), against +0.053 ns at an EQ data pin in release 1.0.

``signoff run signoff/rubavu_sdd_150.toml --record -j 8`` on the 150 MHz database then ended with ``SIGNOFF PASS rubavu_sdd_150: 30 passed; not applicable: rebuilt, levels, faults, record`` after 2,610 s. It read setup +0.029 ns and hold +0.064 ns at 6.666 ns, found no change to logic, ports, pins, pin order, outline or clock tree against the 145 MHz layout, counted 91 instances touched (5 added, 74 resized, 12 moved) of the 7,546 allowed, and wrote its figures to ``runs/signoff.csv``, which commit 46126b5 holds.

The first ``--record`` run of the 150 MHz configuration was killed by the kernel for want of memory after 1,541 s, when a slack check was started beside it, and wrote nothing; it was run again with nothing else of sign-off beside it.

Release 1.0 and 1.1
-------------------

Release 1.0's figures are from the ``make signoff`` of commit d98c7f8 (run record Release 1.0), its overflow from the run record Arm-table layout and its ECO from the run record Timing ECO rounds to 150 MHz. Release 1.1's are from the ``make signoff`` of commit 46126b5 below, its overflow from ``make mouths`` and its ECO from the rounds table above. Slack is sign-off's, in ns, at 6.896 ns for the 145 MHz database and 6.666 ns for the 150 MHz one.

======================================= ======================== ========================
Figure                                  Release 1.0              Release 1.1
======================================= ======================== ========================
die                                     3470.88 x 1727.46 um,    3645.6 x 1814.4 um,
                                        6.00 mm2                 6.61 mm2
starting utilization                    68.5%                    61.9%
placed utilization, routed layout       72.0%                    65.1%
global-route overflow, die              869 tracks               197 tracks
global-route overflow, worst mouth      1 track (tb_south east)  0
setup WNS, TNS, 145 MHz                 +0.321, 0                +0.157, 0
setup WNS, TNS, 150 MHz                 +0.127, 0                +0.029, 0
setup WNS at 6.666 ns before the ECO    +0.091                   -0.073 (TNS -0.522)
hold WNS, 145 MHz                       +0.053 (EQ data pin)     +0.041 (control port
                                                                 output)
hold WNS, 150 MHz                       +0.060                   +0.064
power, workload run, 145 / 150 MHz      114.7 / 118.6 mW         116.6 / 120.6 mW
IR drop VDD, VSS, 145 MHz               0.080%, 0.084%           0.068%, 0.071%
IR drop VDD, VSS, 150 MHz               0.083%, 0.087%           0.071%, 0.074%
ECO touched (added, resized, moved)     22 (10, 9, 3) of 7,546   91 (5, 74, 12) of 7,546
ECO rounds                              2                        2
======================================= ======================== ========================

The placed utilization is the floorplan check's: cells and macros over the core on the routed layout, fill aside. The larger core took 6.6 points off the start and 6.9 off the routed layout, the overflow fell to less than a quarter and no mouth overflows, the SRAM data pins' hold at the fast corner rose from +0.053 to +0.066 ns and IR drop fell with the wider grid. Setup at 145 MHz fell by 0.164 ns on the region engine's buffer chain, so the ECO had more to mend (37 ends against 4) and touched 91 instances where it touched 22.

make signoff from a fresh clone
-------------------------------

A fresh clone of commit 46126b5, with no ``build/``, was built as a new user would: ``make`` built the synthesis, both layouts and the ECO in 384 s with exit status 0, and its databases, the synthesized netlist included, equal the working tree's byte for byte. ``make signoff`` then ran both whole sign-offs and the project's own checks of both databases and ended with exit status 0 after 4,178 s:

==================================== ==================================================================
Step                                 Result
==================================== ==================================================================
sign-off, 145 MHz (6.896 ns)         SIGNOFF PASS rubavu_sdd: 30 passed; not applicable: frozen,
                                     rebuilt, levels, faults
floorplan and scan targets           16 passed, 0 failed (starting utilization 61.9%, placed 65.1%,
                                     16 chains of 1,238 to 1,239 flops)
TopMetal2                            nothing on TopMetal2, both databases
clock report, both databases         SRAM input hold met at both corners
scan flush, both databases           16 chains, 19,819 flops, every bit returned
four-state reset check               no unknown output, netlist and RTL, both divider phases
utilization                          1 passed, 0 failed (61.9% against 62% +/- 1 point)
route checks, both databases         every check passed
channel mouths                       no channel mouth overflows at global route
equivalence, both databases          EQUIVALENT, RTL to synthesis and synthesis to the routed netlist
survivors' unit tests                3 caught, 0 missed
sign-off, 150 MHz (6.666 ns)         SIGNOFF PASS rubavu_sdd_150: 31 passed; not applicable:
                                     rebuilt, levels, faults
frozen parts, 150 MHz against 145    PASS: 19 macros, 58,856 VDD and 59,610 VSS shapes, 16 scan chains
==================================== ==================================================================

Its figures are those of the ``--record`` runs above and of the comparison table: setup +0.157 and +0.029 ns, hold +0.041 and +0.064 ns, TNS 0 in both modes, 116.6 and 120.6 mW, IR drop 0.068% and 0.071% (VDD and VSS) at 145 MHz and 0.071% and 0.074% at 150 MHz, 91 instances touched by the ECO. Both runs passed their record check against ``runs/signoff.csv``. Their notes say what they left out: 1,673 of 64,274 compare points of the equivalence proof rest on 20,000 random cycles, the kit's extra DRC rules were not run and density was not checked, the SRAMs are black boxes to DRC and LVS, and glitch power is left out. Our own equivalence proof runs with the control rule off.

Release runs
------------

``signoff run signoff/rubavu_sdd.toml --release -j 8`` and ``signoff run signoff/rubavu_sdd_150.toml --release -j 8`` then ran in the same clone, on the same databases and sources, each into a folder of its own, one after the other:

=============== ========== ========= ============================================================
Configuration   Verdict    Time      Line
=============== ========== ========= ============================================================
rubavu_sdd      PASS       2,353 s   SIGNOFF PASS rubavu_sdd: 30 passed; not applicable: frozen, rebuilt,
                                     levels, faults
rubavu_sdd_150  PASS       2,417 s   SIGNOFF PASS rubavu_sdd_150: 31 passed; not applicable: rebuilt,
                                     levels, faults
=============== ========== ========= ============================================================

Both release runs gave the figures of the ``make signoff`` runs, with setup +0.157 and +0.029 ns, hold +0.041 and +0.064 ns and 91 instances touched by the ECO. At a release the command leaves the kit's extra DRC rules out for a design of over 10,000 cells, as the configuration already does. ``signoff/pending`` is empty.

Sign-off excerpts
-----------------

The check lines of the two sign-off runs of the ``make signoff`` of 46126b5 in the fresh clone follow as printed (the full reports are ``build/flow/signoff/report.json`` and ``build/flow/signoff_150/report.json`` of that clone, not committed).

Sign-off of the 145 MHz database (``signoff run signoff/rubavu_sdd.toml``):

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 35 s
    PASS  placement    3 of 3 items passed, 65 s
    PASS  structure    7 of 7 items passed, 122 s
    PASS  bench        14 of 14 items passed, 158 s
    PASS  antenna      1 of 1 items passed, 171 s
    PASS  grid         7 of 7 items passed, 184 s
    PASS  crossings    3 of 3 items passed, 279 s
    PASS  coverage     3 of 3 items passed, 356 s
    PASS  equiv        6 of 6 items passed, 359 s
    PASS  macros       19 of 19 items passed, 538 s
    PASS  parasitics   3 of 3 items passed, 588 s
    PASS  electrical   19 of 19 items passed, 594 s
    PASS  slack        36 of 36 items passed, 599 s
    PASS  corners      12 of 12 items passed, 600 s
    PASS  mutants      2 of 2 items passed, 603 s
    PASS  gatesim      22 of 22 items passed, 747 s
    PASS  exceptions   3 of 3 items passed, 903 s
    PASS  clocks       13 of 13 items passed, 908 s
    PASS  constrained  19 of 19 items passed, 909 s
    PASS  sdc          20 of 20 items passed, 916 s
    PASS  power        3 of 3 items passed, 1009 s
    PASS  routing      6 of 6 items passed, 1092 s
    PASS  ir           2 of 2 items passed, 1465 s
    PASS  lvs          13 of 13 items passed, 1775 s
    PASS  drc          3 of 3 items passed, 1784 s
    PASS  rtl          7 of 7 items passed, 1854 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS rubavu_sdd: 30 passed; not applicable: frozen, rebuilt, levels, faults

Sign-off of the 150 MHz database (``signoff run signoff/rubavu_sdd_150.toml``):

::

    PASS  lock         1 of 1 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 34 s
    PASS  placement    3 of 3 items passed, 120 s
    PASS  structure    7 of 7 items passed, 140 s
    PASS  bench        14 of 14 items passed, 141 s
    PASS  antenna      1 of 1 items passed, 183 s
    PASS  crossings    3 of 3 items passed, 324 s
    PASS  coverage     3 of 3 items passed, 391 s
    PASS  grid         7 of 7 items passed, 393 s
    PASS  equiv        6 of 6 items passed, 417 s
    PASS  parasitics   3 of 3 items passed, 526 s
    PASS  electrical   19 of 19 items passed, 527 s
    PASS  mutants      2 of 2 items passed, 536 s
    PASS  slack        36 of 36 items passed, 543 s
    PASS  corners      12 of 12 items passed, 543 s
    PASS  macros       19 of 19 items passed, 548 s
    PASS  gatesim      22 of 22 items passed, 774 s
    PASS  exceptions   3 of 3 items passed, 860 s
    PASS  constrained  19 of 19 items passed, 861 s
    PASS  clocks       13 of 13 items passed, 862 s
    PASS  sdc          20 of 20 items passed, 879 s
    PASS  frozen       6 of 6 items passed, 1053 s
    PASS  power        3 of 3 items passed, 1109 s
    PASS  routing      6 of 6 items passed, 1400 s
    PASS  ir           2 of 2 items passed, 1580 s
    PASS  lvs          13 of 13 items passed, 1853 s
    PASS  drc          3 of 3 items passed, 1883 s
    PASS  rtl          7 of 7 items passed, 1935 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        10 of 10 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS rubavu_sdd_150: 31 passed; not applicable: rebuilt, levels, faults

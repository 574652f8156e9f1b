Runs
====

Every run was made with ``make`` from the commit named in its row or, for the rows before the RTL freeze, in its record, at eight threads (the long-path runs at four). Slack is in ns at the slow corner, placed at 6.666 ns with placement estimates, routed at 6.896 ns with the flow's extraction. The rows of stage tree are timed at 6.666 ns after the clock tree, with placement estimates. Hold is the worst of the slow and fast corners after the tree. Area is the die. The eight-lane rows build the RTL before ``LANES`` was set to 4, the four-lane rows the same RTL with ``LANES`` = 4 in a copy of the package, which the RTL has since taken over.

========================= ===== ========= =============== ================ ====== ======== === ======= ================
Run                       Lanes Stage     WNS             TNS              Hold   Overflow DRC Die mm2 Record
========================= ===== ========= =============== ================ ====== ======== === ======= ================
first synthesis           8     synthesis -1.98           \-               \-     \-       \-  7.02    lane count
first synthesis           4     synthesis -0.45           \-               \-     \-       \-  5.96    lane count
first layout              8     routed    -2.108 (placed) -1331.5 (placed) +0.074 57       0   7.02    first layout
30 um corridors           4     GDS       +0.274          0                +0.010 14       0   5.96    four-lane layout
40 um corridors           4     GDS       +0.202          0                +0.048 9        0   5.99    four-lane layout
keep-outs for macro halos 4     GDS       +0.161          0                +0.046 7        0   5.99    four-lane layout
setup margin 0.23 ns      4     GDS       +0.305          0                +0.062 8        0   5.99    four-lane layout
Metal3 adjustment 0.4     4     GDS       +0.363          0                +0.055 6        0   5.99    four-lane layout
same, sign-off timing     4     sign-off  +0.228          0                +0.019 \-       \-  5.99    four-lane layout
scan output buffers       4     GDS       +0.315          0                +0.061 21       0   5.99    four-lane layout
port buffers kept         4     GDS       +0.338          0                +0.050 6        0   5.99    four-lane layout
same, sign-off timing     4     sign-off  +0.143          0                +0.008 \-       \-  5.99    four-lane layout
setup margin 0.45 ns      4     GDS       -0.029          -0.03            +0.056 8        0   5.99    current RTL
same, sign-off timing     4     sign-off  -0.136          -0.136           -0.035 \-       \-  5.99    current RTL
margin 0.23, aclk delay   4     GDS       +0.077          0                +0.040 13       0   5.99    current RTL
same, sign-off timing     4     sign-off  -0.011          -0.011           +0.020 \-       \-  5.99    current RTL
RTL before path fixes     4     placed    -2.237          -162.37          \-     \-       \-  5.99    long paths
same, after the tree      4     tree      -0.518          -17.51           +0.099 \-       \-  5.99    long paths
FIFO head, lane, reducer  4     placed    -0.178          -2.03            \-     \-       \-  6.03    long paths
same, after the tree      4     tree      +0.082          0                +0.076 \-       \-  6.03    long paths
row-0 test                4     placed    -0.306          -5.70            \-     \-       \-  6.00    long paths
same, after the tree      4     tree      +0.190          0                +0.082 \-       \-  6.00    long paths
same, routed              4     GDS       +0.355          0                +0.042 2        0   6.00    long paths
same, sign-off timing     4     sign-off  +0.085          0                +0.043 \-       \-  6.00    long paths
coefficient copy          4     placed    -1.028          -2.47            \-     \-       \-  6.05    long paths
same, routed              4     GDS       +0.322          0                +0.059 62       0   6.05    long paths
4415a59, pin-edge gap 2   4     placed    -0.398          -6.22            \-     \-       \-  6.05    RTL freeze
same, after the tree      4     tree      +0.098          0                +0.008 \-       \-  6.05    RTL freeze
same, routed              4     GDS       +0.288          0                +0.020 4        0   6.05    RTL freeze
ECO, sign-off of aad1161  4     sign-off  +0.187          0                +0.029 \-       3   6.05    sign-off runs
gap 2.5 um, of 9fdd2c8    4     sign-off  -0.023          -0.023           +0.050 \-       5   6.05    sign-off runs
a56b092, ECO sizing       4     placed    -0.560          -18.47           \-     \-       \-  6.05    RTL freeze
same, after the tree      4     tree      +0.014          0                +0.086 \-       \-  6.05    RTL freeze
same, routed              4     GDS       +0.247          0                +0.065 8        0   6.05    RTL freeze
shift ECO pass, 6240ec1   4     GDS       +0.247          0                +0.065 8        0   6.05    RTL freeze
same, sign-off timing     4     sign-off  +0.199          0                +0.020 \-       0   6.05    sign-off runs
ab3ca6e, no place repair  4     placed    -0.833          -4.12            \-     \-       \-  6.00    placement gate
9b96a38, place repair     4     placed    +0.424          0                \-     \-       \-  6.00    placement gate
same, after the tree      4     tree      +0.161          0                +0.098 \-       \-  6.00    placement gate
same, routed              4     GDS       +0.492          0                +0.034 25       0   6.00    placement gate
same, sign-off timing     4     sign-off  +0.313          0                +0.035 \-       0   6.00    sign-off runs
150 MHz ECO, round 2      4     ECO       +0.115          0                +0.053 25       0   6.00    ECO rounds
same, sign-off timing     4     sign-off  +0.083          0                +0.057 \-       \-  6.00    ECO rounds
bef9dc0, arm table        4     tree      -0.052          -1.17            +0.058 \-       \-  6.00    arm-table layout
same, routed              4     GDS       -0.010          -0.02            +0.061 \-       0   6.00    arm-table layout
one-hot selects, trial    4     tree      -0.329          -54.54           \-     \-       \-  6.00    arm-table layout
same, routed              4     GDS       -0.373          -44.77           \-     \-       0   6.00    arm-table layout
30b37d1, freeze           4     placed    +0.428          0                \-     \-       \-  6.00    arm-table layout
same, after the tree      4     tree      +0.300          0                +0.081 \-       \-  6.00    arm-table layout
same, routed              4     GDS       +0.448          0                +0.060 869      0   6.00    arm-table layout
150 MHz ECO of freeze     4     ECO       +0.076          0                +0.060 869      0   6.00    clean checkout
same, sign-off timing     4     sign-off  +0.127          0                +0.060 \-       0   6.00    clean checkout
d98c7f8, make signoff     4     sign-off  +0.321          0                +0.053 \-       0   6.00    release 1.0
same, 150 MHz database    4     sign-off  +0.127          0                +0.060 \-       0   6.00    release 1.0
62% core, mouth zones     4     sign-off  +0.088          0                +0.044 197      0   6.61    release 1.1
707f09d, ECO margins      4     sign-off  +0.157          0                +0.041 197      0   6.61    release 1.1
150 MHz ECO, round 2      4     ECO       +0.064          0                +0.061 197      0   6.61    release 1.1
46126b5, make signoff     4     sign-off  +0.157          0                +0.041 197      0   6.61    release 1.1
same, 150 MHz database    4     sign-off  +0.029          0                +0.064 197      0   6.61    release 1.1
992b259, EQ row (run 4)   4     tree      -0.115          -5.03            +0.075 16       \-  6.08    release 1.2
same, run 6, sign-off     4     sign-off  -0.042          -0.227           +0.060 16       0   6.08    release 1.2
31d845d, freeze           4     tree      +0.254          0                +0.079 \-       \-  5.97    release 1.2
same, routed              4     GDS       +0.167          0                +0.034 0        0   5.97    release 1.2
same, sign-off timing     4     sign-off  +0.243          0                +0.033 0        0   5.97    release 1.2
150 MHz ECO, round 2      4     ECO       +0.006          0                +0.050 0        0   5.97    release 1.2
same, sign-off timing     4     sign-off  +0.080          0                +0.067 0        0   5.97    release 1.2
b42c2e0, make signoff     4     sign-off  +0.243          0                +0.033 0        0   5.97    release 1.2
same, 150 MHz database    4     sign-off  +0.080          0                +0.067 0        0   5.97    release 1.2
spares, after the tree    4     CTS       +0.175          0                +0.099 \-       \-  5.97    release 1.3
spares, routed            4     GDS       +0.246          0                +0.044 2        0   5.97    release 1.3
same, sign-off timing     4     sign-off  +0.304          0                +0.044 2        0   5.97    release 1.3
150 MHz ECO, round 1      4     ECO       +0.070          0                +0.061 2        0   5.97    release 1.3
same, sign-off timing     4     sign-off  +0.137          0                +0.060 2        0   5.97    release 1.3
version 2, 145 MHz        4     ECO       +0.247          0                +0.044 \-       0   5.97    release 1.3
version 2, 150 MHz        4     ECO       +0.070          0                +0.061 \-       0   5.97    release 1.3
version 2, 145, sign-off  4     sign-off  +0.279          0                +0.044 \-       0   5.97    release 1.3
version 2, 150, sign-off  4     sign-off  +0.137          0                +0.060 \-       0   5.97    release 1.3
6906c2b, release run      4     sign-off  +0.304          0                +0.044 2        0   5.97    release 1.3
same, 150 MHz database    4     sign-off  +0.137          0                +0.060 2        0   5.97    release 1.3
same, 145 v2 (no ref.)    4     sign-off  +0.279          0                +0.044 \-       0   5.97    release 1.3
same, 150 MHz version 2   4     sign-off  +0.137          0                +0.060 \-       0   5.97    release 1.3
f01a441, 145 v2 again     4     sign-off  +0.279          0                +0.044 \-       0   5.97    release 1.3
trial base, after tree    4     CTS       +0.159          0                +0.048 \-       \-  5.97    release 1.3
trial base, routed        4     GDS       +0.170          0                +0.042 0        0   5.97    release 1.3
trial 150 MHz ECO, rd 2   4     ECO       +0.064          0                +0.042 0        0   5.97    release 1.3
unit copies, 2042a22      4     GDS       +0.258          0                +0.045 5        0   5.99    reset faults
39ced61, frozen core      4     GDS       +0.184          0                +0.036 0        0   5.97    reset faults
150 MHz ECO, round 1      4     ECO       +0.062          0                +0.062 0        0   5.97    reset faults
3ab6e96, base sign-off    4     sign-off  +0.261          0                +0.038 0        0   5.97    reset faults
same, 150 MHz database    4     sign-off  +0.092          0                +0.062 0        0   5.97    reset faults
version 2, 145 MHz        4     ECO       +0.181          0                +0.036 \-       0   5.97    reset faults
version 2, 150 MHz        4     ECO       +0.061          0                +0.062 \-       0   5.97    reset faults
version 2, 145, sign-off  4     sign-off  +0.258          0                +0.038 \-       0   5.97    reset faults
version 2, 150, sign-off  4     sign-off  +0.091          0                +0.062 \-       0   5.97    reset faults
========================= ===== ========= =============== ================ ====== ======== === ======= ================

The two rows of the 150 MHz ECO are timed at 6.666 ns, the first with the ECO's own extraction. Their overflow is that of the 145 MHz layout's global route, because the ECO's routes added none. The first-synthesis WNS is synthesis's own estimate of the miss at 6.896 ns. The first layout's hold is the routed figure timed with placement estimates. Two decisions came from a development netlist of the 19 SRAMs, before the RTL was complete, and from the RTL with stand-ins for the labeler: they are in the SRAM capture and routing corridor records.

The checks of our own on the layout of commit cbf69af (scan flush, four-state reset, utilization, IR feed points and clock-path slew) are in the own checks record. Those of the 150 MHz database of the ECO try (clock report, scan flush, four-state reset, route checks, equivalence, frozen parts, TopMetal2 and IR drop) are in the record Own checks on the 150 MHz database.

The testbench's dense_maps run on the RTL of commit 3775d50, which exceeds the tile interval on forking bands, is in the dense maps record.


The clean checkout record has ``make`` and ``make signoff`` from a fresh clone at commit 66df440, which built both databases of the RTL freeze and ran both configurations with the checks of our own. The two rows of the 150 MHz ECO of the freeze layout are timed at 6.666 ns, the first with the ECO's own extraction.

The release 1.0 record has the ``make signoff`` of commit d98c7f8, which ran both configurations whole on the databases of the RTL freeze with the checks of our own, and the release runs of both configurations. The sign-off rows of that run are timed at 6.896 and 6.666 ns.

The release 1.1 record has the layout runs in the outline of 62% starting utilization, the ECO on the new base, the ``make signoff`` of commit 46126b5 in a fresh clone, the release runs of both configurations and the comparison with release 1.0. Its sign-off rows are timed like those of release 1.0, and their overflow is the 145 MHz layout's global route.

The release 1.2 record has the trial layouts of the first region-table RTL (commit 992b259) and the layout of the release 1.2 freeze (commit 31d845d), with its ECO and sign-off runs. Its run 4 and run 6 rows are timed as the other rows, run 6 by sign-off's slack check at 6.896 ns, and its ECO rows at 6.666 ns. The record Flow and sign-off timing compares the flow's routed timing with sign-off's on the layouts of releases 1.1 and 1.2.

The release 1.3 record has the base with spare cells (the route check at 6.896 ns and the tree at 6.666 ns), the 150 MHz ECO on it, the metal-only ECO of version 2 on both databases and the whole sign-off of the four databases with ``--record``. The base and 150 MHz rows were built from commit 26d510b, the 145 MHz version-2 rows from commit de7d76a and the 150 MHz version-2 rows from commit 55eec34. The version-2 ECO rows are the route checks of the project's own checks at each database's period. Their global-route overflow is left blank, since only the changed nets were routed again.

The rows from ``6906c2b, release run`` on are the release run in a fresh clone of that commit and the second fresh clone that ran the 145 MHz version 2 again. The trial rows are the trial flow without global-route overflow, which was not signed off: the tree row is timed with placement estimates at 6.666 ns, and the routed and ECO rows are the route checks at 6.896 and 6.666 ns.

The reset faults record has the layouts of the RTL with the mends of the reset and status faults at the ports (commit db9000c). The row of commit 2042a22 is a trial in a core sized from the new netlist, not kept; the others are in release 1.3's core, built from the files of commit 3ab6e96 (the layout flow of 39ced61, the version-2 ECO of 3ab6e96), and the version-2 sign-off rows read the testbench patch of commit 1e673b7. The GDS rows are the route checks at 6.896 ns and the ECO row the ECO's own extraction at 6.666 ns; the sign-off rows are timed at each database's period, and their overflow is the base's global route. The route checks also time the resets' assertion, whose figures are in the record.

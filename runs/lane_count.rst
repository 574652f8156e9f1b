Lane count after the first synthesis
====================================

The first synthesis of the complete RTL was made at both lane counts, with the same constraints at 6.896 ns and the slow corner. The eight-lane build is the RTL as committed. The four-lane build changed only ``LANES`` in a copy of ``sdd_pkg`` outside the repository. Cells are counted in a second synthesis with the units kept apart (``SYNTH_KEEP_UNITS=1``, ``scripts/cells_by_unit.py``), buffers and tie cells aside. The flat netlist that the flow uses has a few hundred cells fewer.

=============== ======== ======== ========== ==========
Unit            8 lanes  4 lanes  flops (8)  flops (4)
=============== ======== ======== ========== ==========
labeler           67,072   46,271     10,666      8,133
lanes             51,036   27,725      3,226      1,658
solver            28,732   29,702      4,792      4,792
reducer           14,385   15,079      1,317      1,169
row surface        6,096    6,402        310        310
tile store         2,302    1,799        869        805
control            1,057    1,059        251        251
sequencer            751      791        195        196
output               576      575        147        147
top level            433      400          0          0
loader               385      375         93         93
clock and reset        9        6          5          3
total            172,834  130,184     21,871     17,557
=============== ======== ======== ========== ==========

The flat netlists hold 178,521 cells at eight lanes and 136,683 at four, of which 11,942 and 7,850 are buffers and ties. Four lanes come nearer the planned 105,000 cells, by about 25,000 against about 68,000. The labeler is the reason that both miss the plan's 113,000: it takes 67,000 cells at eight lanes where the plan put 17,000, mostly the 32-slot region line and its bundles (10,666 flops).

Other figures point the same way. Sized at 62% utilization, the eight-lane core is 3686 x 1845 um and its die 7.02 mm2, over the 7 mm2 allotment, while the four-lane die is 3452 x 1727 um (5.96 mm2). Synthesis estimates the eight-lane clock missed by 1.98 ns at 6.896 ns, on the labeler's merge loop (``u_labeler.u_engine.r2_blk_start`` to ``slot_root``), and the four-lane one by 0.45 ns, on the reducer's group sums. The eight-lane layout placed at 6.666 ns gave a setup WNS of -2.108 ns and a TNS of -1331 ns at the slow corner (``build/flow/reports/timing_3_place_func_6.666.txt``), against the target of -0.33 ns.

The recommendation was four lanes, and ``LANES`` has been 4 in ``rtl/sdd_pkg.sv`` since.

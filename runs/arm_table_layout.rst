Arm-table layout
================

The arm table fixed the dense-map stall, but its first RTL (commit bef9dc0) did not close timing once laid out. Every run below was made with ``make gds`` at six or eight threads in the fixed outline of 3470.9 x 1727.5 um, with the flow of commit f8c714a, and timed with ``make timing``. Slack is at the slow corner with the flow's extraction.

First RTL
---------

Placement read +0.113 ns at 6.666 ns, but the clock tree left -0.052 ns on 55 endpoints and routing -0.240 ns on 268, all in the labeler. At 6.896 ns the routed layout read -0.010 ns, and sign-off reads about 0.18 ns worse than the flow, so the base would have failed at 145 MHz. The worst path ran from the carry's root through the compare with the table's 27 roots, the encoding of the hit into an index, the 27:1 select of the entry's bundle and the compares that pass on a bundle written in the same cycle::

   Startpoint: u_labeler.u_engine.carry_root[3]$_DFFE_PN0P_
   Endpoint: u_labeler.u_engine.os_entry[109]$_DFFE_PP_
   -0.240 slack (VIOLATED)

A trial that selected the bundle from the one-hot hits, with no index, was worse: -0.329 ns after the tree and -0.373 ns routed at 6.896 ns. Its worst path started at the group in stage one and ran through the search for the straddling run, the third stage's decisions, the count of takers and the free-entry index to the table's roots, about 55 gates. With the flow's setup margin raised from 0.23 to 0.5 ns on the same RTL, the tree met 6.666 ns (+0.044 ns) but routing still read -0.551 ns. The paths were too long for repair to mend, so the fix went into the RTL.

Fix
---

The third stage decides a whole group in one cycle, so its inputs were moved a stage earlier and kept in flops (commits a8cdf9a and 30b37d1). The slot of each group's straddling run is found once per row, when the upper mask is written. Stage two registers which items share a block and how the item roots compare, with the renames of the cycle taken into account. The table's hits, free entries and takes are one-hot, and each sum of bundles is formed in one step. The labeler section describes the structure, and the unit testbench and the top-level bench give the same labels, records and stalls as before.

================================ ======== ========= ========= =========
Slack in ns                      bef9dc0  one-hot   margin    30b37d1
                                          trial     0.5 trial (freeze)
================================ ======== ========= ========= =========
placed, 6.666 ns                 +0.113   +0.111    \-        +0.428
after the tree, 6.666 ns         -0.052   -0.329    +0.044    +0.300
routed, 6.666 ns                 -0.240   -0.603    -0.551    +0.218
routed, 6.896 ns                 -0.010   -0.373    -0.321    +0.448
hold after routing, worst corner +0.061   \-        \-        +0.060
================================ ======== ========= ========= =========

The same margin of 0.5 ns on the frozen RTL gave +0.243 ns routed at 6.666 ns, against +0.218 ns at 0.23 ns, and was not kept.

Frozen RTL
----------

Synthesis gives 163,598 cells, of which 19,819 are registers, against 135,390 on the RTL of the first freeze. They fill the fixed core to 68.5% at the start. The global route overflows by 869 tracks over the die, against 25 on the layout of commit 9b96a38. One of them lies at the east mouth of the tile-buffer channel ``tb_south`` (``make mouths``), so review finding R5's condition of no overflow at any mouth is not met on this layout. Detailed routing ends with no violation.

The routed-layout ECO (``make eco``) on this database starts at +0.019 ns at 6.666 ns with its own extraction and ends its second round at +0.076 ns, with 22 instances touched of the 7,546 that 4% of its 188,673 allows. The whole sign-off of this layout is in the sign-off runs record.

On the placed layout at 6.666 ns in func mode (review finding R7) the scan port paths have +0.746 ns to ``scan_out`` and +1.082 ns from ``scan_in`` for setup, and +0.493 ns and +0.198 ns for hold at the slow corner (+0.179 ns and +0.049 ns at the fast corner, before the clock tree). Not checked: the one to three cycles by which the top-level intervals exceed the unit testbench's stalls were not traced.

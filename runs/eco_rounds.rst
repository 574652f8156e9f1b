Timing ECO rounds to 150 MHz
============================

The 150 MHz database is made by ``make eco`` from a copy of the routed 145 MHz database of the RTL freeze (commit 1cc5432, the layout whose whole sign-off is in the run record Sign-off runs). The rounds below are those of that build in the working tree, with the ECO scripts of commit fb11b07, which have not changed since. Its database is the one that the ``make signoff`` of commit d98c7f8 judged for release 1.0 (run record Release 1.0). The ECO in the fresh clone of the run record Clean checkout also touched 22 instances.

Timing against sign-off
-----------------------

The ECO can only repair what its own timing shows. Each session reads the router's extraction twice, scaled as sign-off reads the wires (12% more capacitance at the slow corner, 12% less at the fast corner). On the start layout at 6.666 ns that reads a worst setup of +0.019 ns and a worst fast hold of +0.039 ns, where sign-off's slack check alone on the same layout read +0.091 ns and +0.053 ns (run record Sign-off runs). On the earlier base of commit 9b96a38 the two extractions were compared end by end, and the ECO read some ends up to 52 ps (setup) and 60 ps (hold) better than sign-off. The margins of 0.06 ns in both checks come from that comparison and were kept.

Rounds
------

The table is ``build/flow/eco_150/rounds.rst``, which ``scripts/eco_rounds.py`` writes at the end of ``make eco``. Slack is in ns at 6.666 ns with the ECO's extraction. Hold is the worst of both modes at each corner. Touched counts the instances added, resized or moved against the start, with fill cells aside, out of the 7,546 that 4% of the start's 188,673 instances allows. A resized cell that the legalizer also moved counts once for each. DRC and overflow are those of the round's own incremental route.

========= ============== ============== =============== =============== ============= ============= ===== ======= ======= ===== ========== === ========
Round     Setup WNS func Setup TNS func Setup WNS shift Setup TNS shift Hold WNS slow Hold WNS fast Added Removed Resized Moved Touched    DRC Overflow
========= ============== ============== =============== =============== ============= ============= ===== ======= ======= ===== ========== === ========
0 (start) +0.019         0.000          +4.180          0.000           +0.143        +0.039        0     0       0       0     0 of 7546  \-  \-
1         +0.076         0.000          +4.180          0.000           +0.138        +0.054        9     0       9       3     21 of 7546 0   0
2         +0.076         0.000          +4.180          0.000           +0.185        +0.060        10    0       9       3     22 of 7546 0   0
========= ============== ============== =============== =============== ============= ============= ===== ======= ======= ===== ========== === ========

Round 1 started from four setup ends under the margin, all in the region engine, and nine hold ends at the fast corner:

- The setup ends were the second stage's ``r2_root_equal[2][1]`` and ``r2_root_equal[1][2]`` from ``r1_group[3]`` (+0.019 and +0.039 ns), ``arm_bundle[12][3]`` from ``os_hazard`` (+0.043 ns) and ``os_entry[108]`` from ``carry_root[1]`` (+0.049 ns). The round's cause report names weak drivers (six stages over 0.3 ns on size 1 or 2) and two wire hops over 150 um on the worst path. Timing repair, limited to sizing, buffer moves and pin swaps, resized nine cells (eight up, one down). The legalizer moved three of them by 4 to 11 um to legal sites, and no other cell moved. Func setup rose to +0.076 ns.
- The hold ends were nine SRAM data inputs, seven of the EQ and RS memories of the labeler and one of the partial sums (``u_ps1`` ``A_DIN[52]``), fed by flops beside the macros, down to +0.039 ns. Each got a ``sg13g2_dlygate4sd1_1`` in front of its pin, since each had more than 0.6 ns of setup over the margin.

The round's route of 38 nets ended with no DRC violation and stored no new congestion.

Round 2 found one more SRAM input under the margin, ``A_DIN[4]`` of the second EQ memory at +0.054 ns, whose driver also feeds a pin that round 1 gave a delay cell. Once that cell took the other pin's wire, the driver's edge reached this pin sooner. One more delay cell mended it. Round 3 found nothing under either margin, so the rounds ended there. Shift timing did not change in any round.

Result
------

The ECO added 10 delay cells, resized 9 cells and moved 3 of those, 22 of the 7,546 that the basis allows. ``make eco`` took about 3 minutes at four threads, the final stage and GDS included. The whole sign-off of the 150 MHz configuration on this database is recorded in the run record Sign-off runs, with its touched count, setup and hold.

``scripts/compare_frozen.py``, which ``make signoff`` runs, compares the two databases' DEF files: macro places and orientations, the supply shapes and the scan chain order. It failed, as it should, on three copies of an earlier 150 MHz layout that were spoiled on purpose and not kept: ``u_reduce.u_ps4.u_macro`` moved 10 um east in the database, the scan inputs of two lane flops swapped, and one ``VDD`` stripe deleted from the DEF.

Not run
-------

The ECO does not time the typical corner, which sign-off also checks. The setup margin was not raised beyond 0.06 ns on this base, since sign-off's slack on the ECO's database is above the ECO's own reading.

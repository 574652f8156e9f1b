Own checks on the 150 MHz database
==================================

``make signoff`` now runs our own checks on the 150 MHz database as well as on the 145 MHz one. ``make signoff-150`` calls the same rules as the 145 MHz checks (``clock-report``, ``netlist-checks``, ``check-route`` and ``equivalence``) with ``CHECK_RESULTS`` set to ``build/flow/results_150`` and the period at 6.666 ns, beside the comparison of frozen parts and the TopMetal2 check that it already ran. The placement and RTL checks of ``make own-checks`` are not repeated, because the ECO changes neither.

This record gives what each check gave on the 150 MHz database of the ECO try (run record Timing ECO rounds to 150 MHz), which was made from the routed 145 MHz database of commit 9b96a38 with the ECO scripts of commit 2ea6826. The checks are those of the commit that adds this record, and the RTL that the equivalence proof reads is that of the same commit. It differs from the RTL of the database (commit 4415a59) only in the region engine's rewrite of commit 446ea96, which was proved equal to it.

How it was run
--------------

The build folder of the ECO try holds only the final files of the 145 MHz database, so each target was called on its own, with ``-o`` on ``results_150/5_route.odb`` and ``results_150/6_final.gds`` to keep make from rebuilding the 145 MHz stages behind them, and with the variables that ``make signoff-150`` passes (``CHECKS_150`` in the Makefile), at four threads. The synthesis stages that the equivalence proof takes as hints were copied in from the build of the same synthesis run, whose ``1_synth.v`` has the same SHA-256 digest. ``make signoff-150`` itself was not run, since it starts a whole sign-off run.

Results
-------

================= ================================================================== ======= =======
Check             Figure on the 150 MHz database                                     Verdict Time
================= ================================================================== ======= =======
clock report      latency at register pins as on the 145 MHz layout, SRAM input hold pass    16 s
                  +0.172 ns slow and +0.080 ns fast (both ``A_DIN``), none negative
scan flush        16 chains of 1,106 to 1,109 flops, 17,719 flops, 65 to 68 bits     pass    5 s
                  compared a chain, none wrong
four-state reset  no control output unknown after both resets, either divider phase  pass    2 s
route checks      no unconstrained endpoint, no unmatched SDC name, 19 macros where  pass    43 s
                  the floorplan puts them, no open supply pin, 158,755 nets routed,
                  0 router DRC violations over the whole layout, slack non-negative
equivalence       RTL to synthesized netlist (98 s), synthesized netlist to the      pass    106 s
                  150 MHz routed netlist register by register (5 s)
frozen parts      19 macros, 52,877 ``VDD`` and 53,409 ``VSS`` shapes and 16 scan    pass    11 s
                  chains, the same as on the 145 MHz database
TopMetal2         no shape on TopMetal2 in the GDS                                   pass    5 s
power and IR drop 112.5 mW in the workload at 6.666 ns, drop 0.075% on ``VDD`` and   pass    1,121 s
                  0.082% on ``VSS`` at the 765 feed points of each net
================= ================================================================== ======= =======

The route checks time the database with the router's nominal extraction, at 6.666 ns in func and 20 ns in shift:

====== ====== =========== ==========
Mode   Corner Setup       Hold
====== ====== =========== ==========
func   slow   +0.262 ns   +0.172 ns
func   fast   +0.967 ns   +0.064 ns
shift  slow   +4.280 ns   +0.172 ns
shift  fast   +4.592 ns   +0.035 ns
====== ====== =========== ==========

The worst hold in shift, +0.035 ns, is ``s_axil_aclk`` timed as data against core_clk, which the ECO may not touch because it is the forwarded clock's path. Sign-off's slack check, with its own extraction and corners, read the database's worst hold as +0.057 ns (run record Timing ECO rounds to 150 MHz).

The route checks of the 145 MHz database take the router's violation count from the route stage's log. The ECO routes again only the nets that it changed, so on its database the count comes from a session of the router that checks the whole layout and routes nothing (``ROUTE_CHECK_WHOLE_DRC=1``). The ECO rounds' own stage logs take the place of the flow's in the search for SDC names that match nothing.

Bad inputs
----------

The two parts that are new for this database were seen to fail. On a copy of the database with three ``sg13g2_buf_2`` cells moved 0.96 um east, not kept, the router's check counted 136 violations, and the route checker failed:

.. code-block:: text

   FAIL  drc: 136 violations in drc_bad.log, 136 in the report
   route checks failed: drc

On a copy of the 150 MHz routed netlist with one ``sg13g2_and2_1`` (``_119657_``) made an ``sg13g2_or2_1``, the second proof failed with exit 1 in 4 s, found the netlists not equivalent and named that cell on net ``_002048_`` as the suspect.

The scan flush, four-state reset check, clock report and comparison of frozen parts are the scripts that were seen to fail on bad inputs in the run records Own checks on the layout of the current RTL and Timing ECO rounds to 150 MHz, and they run here unchanged.

Power and IR drop are sign-off's own checks (``signoff run signoff/rubavu_sdd_150.toml --only power,ir -j 4``), run here because the integration notes give the block's share of the drop at both frequencies. On the 145 MHz layout the same checks gave 108.7 mW and 0.073% and 0.079% (run record Sign-off runs).

Whole sign-off run
------------------

A dry run of ``make signoff-150`` started a whole run of the 150 MHz configuration, because make runs a recipe line that calls ``$(MAKE)`` even under ``-n``. It ran to the end in 1,810 s, beside the runs above, and gave SIGNOFF FAIL:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 356 s
   PASS  equiv        6 of 6 items passed, 347 s
   PASS  frozen       6 of 6 items passed, 852 s
   PASS  routing      6 of 6 items passed, 1140 s
   PASS  lvs          13 of 13 items passed, 1806 s
   PASS  drc          3 of 3 items passed, 1810 s
   FAIL  gatesim      20 of 22 items passed, 669 s
           fail synth/test=dense_maps: ... interval 5302 cycles exceeds the limit 4898
   ERROR ir           0 of 1 items passed, 844 s
           error run: the workload's power is not known (period/core_clk: the workload test=workload
           runs core_clk at 6.896 ns, and the mode func signs it off at 6.666 ns; pass the bench that
           period in power.workload)
   ERROR goals        8 of 9 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for rubavu_sdd_150: run once with --record, and commit it
   SIGNOFF FAIL rubavu_sdd_150 (not signed off): 23 passed; failed: bench, coverage, mutants, gatesim,
   power, ir, goals, record; not applicable: rebuilt, levels, faults

Its figures include setup +0.083 ns and hold +0.057 ns at 6.666 ns, 25 cells added and none removed, resized or moved (the touched-count goal passed), 0 router violations, clock latency 1.995 ns and port skew 0.090 ns at the slow corner.

The failures had three causes, and two of them have been dealt with:

- Bench, coverage, mutants and the dense-map goal fail on the dense-map run, as in the 145 MHz configuration, but the pending rows named only ``rubavu_sdd``. They now name ``rubavu_sdd*``, and a row for the gate-level runs of dense_maps was added, which fail on both netlists as on the RTL. ``--only bench`` and ``--only gatesim`` on this database then gave OPEN.
- Power refused the workload, which runs at the testbench's default of 6.896 ns. The configuration now passes ``+period_ns=6.666`` in ``power.workload``, and power and IR drop then passed (table above).
- The record check needs a row of the 150 MHz configuration in ``runs/signoff.csv``, which only a run with ``--record`` writes. That is left to the release run.

The dry-run hazard has gone too, since ``make -n signoff`` and ``make -n signoff-150`` now print the sign-off command instead of running it.

Not run
-------

No whole run has followed these changes, so the verdict of the 150 MHz configuration with them is not known. ``make signoff`` and ``make signoff-150`` were not run as a whole, and nothing here was rebuilt from a clean checkout. The starting utilization and the four-state check of the RTL were not repeated for this database.

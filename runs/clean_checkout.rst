Clean checkout
==============

A fresh clone of commit 1811bf7 was built with an empty ``build/`` folder, as a new user would, by ``make`` (both databases) and then ``make signoff``, with no setting given on the command line. The only change the clean checkout needed was the sign-off record of the frozen layout, so the clone was brought to commit 66df440, which adds ``runs/signoff.csv`` and the open row of the 150 MHz record, before ``make signoff``. Both commands ended with exit status 0.

================= ======== ====================================================================
Command           Time     Result
================= ======== ====================================================================
``make``          458 s    145 MHz database to GDS, then the ECO to the 150 MHz database and
                           its GDS; the 145 MHz DEF is the same, byte for byte, as the one of
                           the working build that was signed off
``make signoff``  4,500 s  SIGNOFF PASS for rubavu_sdd, own checks of the 145 MHz database
                           pass, SIGNOFF OPEN for rubavu_sdd_150 (only its record check open),
                           own checks of the 150 MHz database pass
================= ======== ====================================================================

The 145 MHz run gave the figures of the sign-off runs record and passed its record check against ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS rubavu_sdd: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its own checks were the floorplan and scan targets (16 of 16), nothing on TopMetal2, the clock report with SRAM input hold met at both corners, the scan flush through all 16 chains with no wrong bit, the four-state reset check of the netlist and the RTL, utilization (68.5% at the start, 72.0% placed), the route checks and the equivalence of the routed netlist with the RTL.

The 150 MHz run read its database at 6.666 ns. The frozen check found no change to logic, ports, pins, pin order, outline or clock tree, the ECO touched 22 instances of the 7,546 allowed, and every check but the record passed:

.. code-block:: text

   setup/func/slow_1p08V_125C 0.12728 ns, u_labeler.u_engine.carry_root[1] to u_labeler.u_engine.os_entry[108]
   hold/func/fast_1p32V_m40C 0.059593 ns, u_reduce.g_field[2].sum[3] to u_reduce.u_ps0.u_macro/A_DIN[43]
   drop/VDD 0.08275 %, drop/VSS 0.086833 % (at most 3)
   OPEN  record       runs/signoff.csv has no row for rubavu_sdd_150
   SIGNOFF OPEN rubavu_sdd_150 (not signed off): 30 passed; open: record; not applicable: rebuilt, levels, faults

The configuration of that run still held a copy of the region engine's keep entry, so its mutant draw (27 of 30, 16 of 20) left the engine out. The entry has been removed since. The frozen-parts comparison, the TopMetal2 check, the clock report, the scan flush, the four-state reset check, the route checks and the equivalence of the 150 MHz routed netlist all passed on that database.

After these runs, ``signoff run signoff/rubavu_sdd_150.toml -j 8 --record`` in the same clone wrote the 22 figures of the 150 MHz configuration into ``runs/signoff.csv`` (setup +0.127 ns at 6.666 ns, power 118.6 mW). Every other check passed again, and its record check failed only on the open row of that record, which nothing failed under any more. The row has been removed, and the 145 MHz rows of the file are unchanged.

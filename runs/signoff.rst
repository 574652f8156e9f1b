Sign-off runs
=============

Each run below is ``signoff run signoff/rubavu_sdd.toml`` whole, in both modes at every corner, on a copy of the layout that ``make gds`` built from the commit named, at eight jobs. The block is one flat level, so the timing in these reports is the flat timing of the whole block. The run of f8c714a was made with ``--record`` and wrote ``runs/signoff.csv``, and the ``make signoff`` of d98c7f8 passed its record check against that file.

================ ========== ================================================ ==================================================
Layout of        Verdict    Failed                                           What followed
================ ========== ================================================ ==================================================
cbf69af          FAIL       structure, crossings, drc, slack, record         reset bypass by kit muxes, structure allowances,
                                                                             pin-edge row gap, labeler input register
aad1161          FAIL       drc (3 NW.b1), record                            pin-edge gap of 2.5 um
9fdd2c8          FAIL       drc (5 NW.b1 at the macro corners), slack        strip past the corners, ECO sizing of X1 drivers
                            (setup -0.023 ns)
a56b092          stopped    slack (shift hold -0.003 ns)                     ECO pass in shift mode
6240ec1          PASS       none                                             synthesis at the raise period, setup repair
                                                                             after placement (placement gate record)
9b96a38          PASS       none
f8c714a          PASS       none                                             RTL freeze at 1cc5432 (arm table),
                                                                             arm-table layout record
d98c7f8          PASS       none                                             the same layout, in ``make signoff``; release 1.0
                                                                             record
================ ========== ================================================ ==================================================

The run of cbf69af was the first on a routed layout. Structure failed on the constant AXI4-Lite responses and 28 unread inputs, which the interface specification makes so and which are now listed with their reasons. Crossings found the raw ``core_rst_n`` reaching 5,881 flops and 13 clock-gate enables, because synthesis had merged the test bypass of the reset synchronizers into gates that case analysis could not hold; the bypass is now a pair of kit muxes. DRC found three NW.b1 markers at the pin edges of flipped SRAMs, and slack missed setup by 11 ps on the labeler input path that the long-path fixes then removed.

Between the runs of aad1161 and a56b092 the layout changed only in the floorplan's pin-edge keep-out and in the routed-layout ECO, on the same RTL (RTL freeze layout has the cause of each change). The run of a56b092 was stopped once its slack check had failed, to start the next layout sooner, so its DRC and LVS were not judged. The testbench gained the test-mode core reset checks at c0da199, while the run of 9fdd2c8 was going. That run's bench, coverage and mutant checks had read the testbench before.

Last run
--------

The run of f8c714a gave SIGNOFF PASS, in 2,289 s with eight jobs (``--record``, with ``-D results=`` naming a copy of the results folder). Its layout is that of the RTL freeze at commit 1cc5432, with the labeler's arm table, built by ``make gds`` in the fixed outline. These are the lines that carry figures, from its report:

.. code-block:: text

   PASS  slack        36 of 36 items passed
           setup/func/slow_1p08V_125C 0.32052 ns, u_labeler.u_engine.r1_group[1] to u_labeler.u_engine.r2_root_equal[2][1]
           hold/func/fast_1p32V_m40C 0.053387 ns, u_labeler.eq_write_data[0] to u_labeler.g_eq[1].u_eq.u_macro/A_DIN[0]
           output_hold/func/fast_1p32V_m40C 0.062958 ns, u_regs.s_axil_awready to s_axil_awready
           output_hold/shift/fast_1p32V_m40C 0.11978 ns, core_clk to s_axil_aclk
   PASS  clocks       13 of 13 items passed
           slew/func/typ_1p20V_25C 55.288 ps (at most 150)
           port_skew/func/slow_1p08V_125C/core_clk 0.033818 ns (at most 0.5)
   PASS  ir           drop/VDD 0.08 % (at most 3), drop/VSS 0.083917 %, at the 765 TopMetal2 feed points of each rail
   PASS  drc          3 of 3 items passed    (extra rules off)
   PASS  lvs          13 of 13 items passed
   PASS  coverage     lines 99.39 %, branches 98.46 % (at least 90)
   PASS  mutants      all 27 of 30 (at least 85 %), control 15 of 20 (at least 70 %)
   PASS  goals        interval 4,665 cycles (233 under), latency 3,640 cycles (246 under), solve 168 cycles,
                      dense maps 4,792 cycles (106 under), die 5.9958e+06 um2 (at most 6e+06)
   SIGNOFF PASS rubavu_sdd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

figures: synth_cells=1.6358e+05 die_area_um2=5.9958e+06 core_area_um2=5.754e+06 cell_area_um2=2.8068e+06
         wire_length_um=9.9928e+06 power_mw=114.68 period_ns=6.896 setup_slack_ns=0.32052 hold_slack_ns=0.053387

Against the run of 9b96a38, the netlist grew from 135,370 to 163,580 cells with the arm table, in the same outline, and setup at 6.896 ns is +0.321 ns where it was +0.313 ns. The worst setup path is now in the region engine's second stage. The worst hold is an EQ memory's data input at the fast corner (+0.053 ns). Power at the workload rose from 108.7 to 114.7 mW.

The run's notes say what it left out. The equivalence proof is not complete: 1,706 of 64,274 compare points, in the lanes' column products, rest on 20,000 random cycles. The kit's extra DRC rules were not run (``[decks] extra_rules = false``), and density was not checked. The SRAMs are black boxes to DRC and LVS. Glitch power is left out of the power figure. The region engine is mutated like every other unit, and the mutant draw's survivors are answered in the verification plan. ``runs/signoff.csv`` holds the figures that the command wrote with ``--record``, for its record check.

The timing signed off here is at 6.896 ns. Sign-off's slack check alone, run at 6.666 ns on the same layout from a copy of the configuration whose modes set ``CORE_PERIOD`` to 6.666 (``--only slack``, 496 s at four jobs), passed all 36 items. This is the starting point of the 150 MHz ECO, not a sign-off at 150 MHz:

.. code-block:: text

   setup/func/slow_1p08V_125C 0.090517 ns, u_labeler.u_engine.r1_group[1] to u_labeler.u_engine.r2_root_equal[2][1]
   hold/func/fast_1p32V_m40C 0.053387 ns, u_labeler.eq_write_data[0] to u_labeler.g_eq[1].u_eq.u_macro/A_DIN[0]
   figures: period_ns=6.666 setup_slack_ns=0.090517 hold_slack_ns=0.053387

Run of 9b96a38
--------------

The run of 9b96a38 gave SIGNOFF PASS, in 2,269 s with eight jobs. Its layout has the netlist that synthesis builds against 6.666 ns and the setup repair after placement. These are the lines that carry figures, from its report:

.. code-block:: text

   PASS  slack        36 of 36 items passed
           setup/func/slow_1p08V_125C 0.31289 ns, u_solver.word[23] to u_solver.b_operand[29]
           hold/func/fast_1p32V_m40C 0.05119 ns, u_tile_store.set_write_data[0][24] to u_tile_store.u_tb_a2.u_macro/A_DIN[24]
           output_hold/func/fast_1p32V_m40C 0.034503 ns, u_regs.s_axil_bvalid to s_axil_bvalid
           output_hold/shift/fast_1p32V_m40C 0.080088 ns, core_clk to s_axil_aclk
   PASS  clocks       13 of 13 items passed
           slew/func/typ_1p20V_25C 55.596 ps (at most 150)
           port_skew/func/slow_1p08V_125C/core_clk 0.084287 ns (at most 0.5)
   PASS  ir           2 of 2 items passed
           drop/VDD 0.0725 % (at most 3), drop/VSS 0.079167 %, at the 765 TopMetal2 feed points of each rail
   PASS  drc          3 of 3 items passed    (590 KLayout rules, extra rules off)
   PASS  lvs          13 of 13 items passed  (341,860 instances, 158,898 nets, 288 ports)
   PASS  coverage     lines 98.769 %, branches 97.793 % (at least 90)
   PASS  mutants      all 27 of 30 (at least 85 %), control 16 of 20 (at least 70 %)
   PASS  goals        interval 4,665 cycles (233 under), latency 3,640 cycles (246 under), solve 168 cycles
   SIGNOFF PASS rubavu_sdd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

figures: synth_cells=1.3537e+05 die_area_um2=5.9958e+06 core_area_um2=5.754e+06 cell_area_um2=2.4098e+06
         wire_length_um=8.4527e+06 power_mw=108.73 period_ns=6.896 setup_slack_ns=0.31289 hold_slack_ns=0.034503

Against the run of 6240ec1, setup at 6.896 ns rose from +0.199 to +0.313 ns, and the worst hold moved from the shift-mode AXI4-Lite path (+0.020 ns) to the func-mode ``s_axil_bvalid`` output (+0.035 ns), which the buffer ahead of the forwarded clock's port buffer costs. Before that buffer the flow read the forwarded clock in shift at -0.003 ns. After it the flow reads +0.034 ns and sign-off +0.080 ns.

The run's notes say what it left out. The equivalence proof is not complete: 1,358 of 57,941 compare points, in the lanes' column products, rest on 20,000 random cycles. The kit's extra DRC rules were not run (``[decks] extra_rules = false``, as the configuration sets for a design of this size), and density was not checked. The SRAMs are black boxes to DRC and LVS. The region engine is kept out of mutation, with the reason in the configuration. Glitch power is left out of the power figure. ``runs/signoff.csv`` holds the figures that the command wrote with ``--record``, for its record check.

The timing signed off here is at 6.896 ns. At 6.666 ns the flow's extraction reads +0.262 ns on this layout. Sign-off's slack check alone, run at 6.666 ns on the same layout from a copy of the configuration whose modes set ``CORE_PERIOD`` to 6.666 (``--only slack``, 416 s at four jobs), passed all 36 items:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 416 s
   figures: period_ns=6.666 setup_slack_ns=0.082886 hold_slack_ns=0.034503

That is not a sign-off at 150 MHz: no other check ran at that period, and the 150 MHz configuration with its frozen table and the ECO script are still to come.

150 MHz configuration
---------------------

``signoff run signoff/rubavu_sdd_150.toml`` judges the database that ``make eco`` makes from the 145 MHz layout above, at 6.666 ns in both modes and at every corner, with the frozen table against that layout's DEF and the touched count against 4% of its 188,673 instances. Its first whole runs were made from the fresh clone of the run record Clean checkout: the first failed only on its record, which ``runs/signoff.csv`` did not yet hold, and the second, with ``--record``, wrote that record and failed only on the pending row for it. Both still kept the region engine out of mutation.

The run made in the working tree of commit 0a7971a, with the engine mutated and the testbench that added two tiles to ``dense_maps``, gave SIGNOFF PASS in 2,571 s with eight jobs. These are the lines that carry figures, from its report:

.. code-block:: text

   PASS  frozen       logic, ports, pins, pin order, outline, clock tree: 0 changes
                      cells added 10, removed 0, resized 9, moved 3; 41 nets routed again
   PASS  slack        36 of 36 items passed
           setup/func/slow_1p08V_125C 0.12728 ns, u_labeler.u_engine.carry_root[1] to u_labeler.u_engine.os_entry[108]
           hold/func/fast_1p32V_m40C 0.059593 ns, u_reduce.g_field[2].sum[3] to u_reduce.u_ps0.u_macro/A_DIN[43]
           hold/shift/fast_1p32V_m40C 0.059565 ns, the same path
   PASS  ir           drop/VDD 0.08275 %, drop/VSS 0.086833 % (at most 3)
   PASS  power        118.6 mW on the run test=workload +period_ns=6.666, corner typ_1p20V_25C
   PASS  coverage     lines 99.39 %, branches 98.46 % (at least 90)
   PASS  mutants      all 28 of 30 (at least 85 %), control 16 of 20 (at least 70 %)
   PASS  goals        9 of 9, among them period_ns 6.666 (at most 6.666), eco_touched_cells 22 (at most 7546),
                      dense_map_interval_excess_cycles -106 (at most 0)
   PASS  record       24 of 24 items passed
   SIGNOFF PASS rubavu_sdd_150: 31 passed; not applicable: rebuilt, levels, faults

Setup at 6.666 ns is +0.127 ns where the start layout read +0.091 ns, since the ECO sized the engine's worst paths, and the worst hold is a partial-sum memory's data input at the fast corner (+0.060 ns) where the start had an EQ memory's at +0.053 ns. Setup TNS is 0 in both modes. The mutant check, run here for the first time with the two new ``dense_maps`` tiles, caught the engine's survivors 6 and 105 of the 145 MHz run (verification plan, Mutants). The run's notes are those of the 145 MHz run, with the same 1,706 of 64,274 compare points of the equivalence proof left to random cycles.

The ``make signoff`` of commit d98c7f8 ran both configurations whole on the same two databases and gave SIGNOFF PASS for each, with the figures of the runs above, and the 145 MHz run's mutant check now also gave 28 of 30 and 16 of 20. Its results are in the run record Release 1.0.


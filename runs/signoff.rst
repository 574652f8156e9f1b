Sign-off runs
=============

Each run below is ``signoff run signoff/rubavu_sdd.toml`` whole, in both modes at every corner, on a copy of the layout that ``make gds`` built from the commit named, at eight jobs. The block is one flat level, so the timing in these reports is the flat timing of the whole block. The last run was made with ``--record`` and wrote ``runs/signoff.csv``.

================ ========== ================================================ ==================================================
Layout of        Verdict    Failed                                           What followed
================ ========== ================================================ ==================================================
cbf69af          FAIL       structure, crossings, drc, slack, record         reset bypass by kit muxes, structure allowances,
                                                                             pin-edge row gap, labeler input register
aad1161          FAIL       drc (3 NW.b1), record                            pin-edge gap of 2.5 um
9fdd2c8          FAIL       drc (5 NW.b1 at the macro corners), slack        strip past the corners, ECO sizing of X1 drivers
                            (setup -0.023 ns)
a56b092          stopped    slack (shift hold -0.003 ns)                     ECO pass in shift mode
6240ec1          PASS       none
================ ========== ================================================ ==================================================

The run of cbf69af was the first on a routed layout. Structure failed on the constant AXI4-Lite responses and 28 unread inputs, which the interface specification makes so and which are now listed with their reasons. Crossings found the raw ``core_rst_n`` reaching 5,881 flops and 13 clock-gate enables, because synthesis had merged the test bypass of the reset synchronizers into gates that case analysis could not hold; the bypass is now a pair of kit muxes. DRC found three NW.b1 markers at the pin edges of flipped SRAMs, and slack missed setup by 11 ps on the labeler input path that the long-path fixes then removed.

Between the runs of aad1161 and a56b092 the layout changed only in the floorplan's pin-edge keep-out and in the routed-layout ECO, on the same RTL (RTL freeze layout has the cause of each change). The run of a56b092 was stopped once its slack check had failed, to start the next layout sooner, so its DRC and LVS were not judged. The testbench gained the test-mode core reset checks at c0da199, while the run of 9fdd2c8 was going. That run's bench, coverage and mutant checks had read the testbench before.

Last run
--------

The run of 6240ec1 gave SIGNOFF PASS, in 2,326 s with eight jobs. These are the lines that carry figures, from its report:

.. code-block:: text

   PASS  slack        36 of 36 items passed
           setup/func/slow_1p08V_125C 0.19854 ns, u_labeler.u_engine.arm_valid to u_labeler.u_engine.arm_bundle[6]
           hold/func/fast_1p32V_m40C 0.051616 ns, u_labeler.rs_write_high[46] to u_labeler.g_rs[1].u_rs.u_macro/A_DIN[46]
           hold/shift/fast_1p32V_m40C 0.020457 ns, s_axil_arvalid to u_regs.s_axil_rvalid
   PASS  clocks       13 of 13 items passed
           slew/func/typ_1p20V_25C 54.538 ps (at most 150)
           port_skew/func/slow_1p08V_125C/core_clk 0.060075 ns (at most 0.5)
   PASS  ir           2 of 2 items passed
           drop/VDD 0.077333 % (at most 3), drop/VSS 0.071417 %, at the 765 TopMetal2 feed points of each rail
   PASS  drc          3 of 3 items passed    (590 KLayout rules, extra rules off)
   PASS  lvs          13 of 13 items passed  (347,315 instances, 161,948 nets, 288 ports)
   PASS  coverage     lines 98.769 %, branches 97.793 % (at least 90)
   PASS  mutants      all 27 of 30 (at least 85 %), control 16 of 20 (at least 70 %)
   PASS  goals        interval 4,665 cycles (233 under), latency 3,640 cycles (246 under), solve 168 cycles
   SIGNOFF PASS rubavu_sdd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

figures: synth_cells=1.3876e+05 die_area_um2=6.0504e+06 core_area_um2=5.8074e+06 cell_area_um2=2.4292e+06
         wire_length_um=8.3163e+06 power_mw=108.48 period_ns=6.896 setup_slack_ns=0.19854 hold_slack_ns=0.020457

The run's notes say what it left out. The equivalence proof is not complete: 1,448 of 58,208 compare points, in the lanes' column products, rest on 20,000 random cycles. The kit's extra DRC rules were not run (``[decks] extra_rules = false``, as the configuration sets for a design of this size), and density was not checked. The SRAMs are black boxes to DRC and LVS. The region engine is kept out of mutation, with the reason in the configuration. Glitch power is left out of the power figure. ``runs/signoff.csv`` holds the figures that the command wrote with ``--record``, for its record check.

The timing signed off here is at 6.896 ns. At 6.666 ns the flow's extraction reads +0.017 ns on this layout, and sign-off at 6.666 ns was not run on it. The 150 MHz ECO and its own sign-off configuration are still to come.

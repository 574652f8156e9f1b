Own checks on the layout of the current RTL
============================================

The sign-off command leaves a few of the specification's targets to scripts of our own: a scan shift through every chain, a four-state start of the netlist, the starting utilization, the feed points of the IR check and, where the constraints limit it, the clock-path slew. This record gives what each script checks and what it gave on the routed layout of commit cbf69af's RTL (built with ``make gds``), read from a saved copy of its results folder with ``make own-checks RESULTS=DIR``. Each script was also run once on a damaged copy of its input to see it fail.

Results
-------

==================== ====================================================== ============ =================================================
Check                Figure on the layout of cbf69af                        Verdict      Bad input, and what the script gave
==================== ====================================================== ============ =================================================
scan flush           16 chains of 1,097 or 1,098 flops, each returned its   pass         one flop of chain 5 held in reset: chain 5 fails
                     pattern bit for bit (65 or 66 bits compared a chain)                (got 0, expected 1 after edge 1099)
four-state reset,    10 of 11 control outputs unknown after both resets     fail         see below
netlist
four-state reset,    2 of 11 unknown (``m_axis_tlast``, ``m_axis_tuser``)   fail         core reset synchronizer's input forced to X:
RTL                                                                                      ``m_axis_tvalid`` fails as well
utilization          61.9% at the start, 63.6% placed (cells and macros     pass         rows cut by 10%: 65.0% at the start, fails
                     over the core), 52.6% placed over the core less
                     macros
IR drop              0.081% on VDD (0.97 mV), 0.060% on VSS (0.72 mV), at   pass (3%)    not applicable, the check is the command's
                     107 mW, fed at 765 points a net
clock-path slew      no limit in the constraints, not measured              skipped      \-
==================== ====================================================== ============ =================================================

``make own-checks`` took 14 s on this layout: 10 s for the scan flush, about a second each for the four-state runs and the utilization. The IR run took 23 min 51 s with ``-j 4``, most of it in building the final netlist for the workload's activity.

Scan flush
----------

``scripts/scan_flush.py`` traces the chains in the final netlist from each ``scan_in`` pin, through buffers, delay cells and inverters, to the ``SCD`` pin of the next scan flop, until it reaches the matching ``scan_out``. A fork, a break, a chain that ends on another port or meets a flop twice fails before any simulation. The 16 chains hold all 17,560 flops, none inverted.

The testbench then runs the netlist in the four-state simulator with the kit's cell and SRAM models and their timing left out (``tools/sim_netlist.sh``), in shift as the specification and the constraints give it: ``test_mode`` and ``scan_en`` high, both resets high, core_clk at 20 ns. Each chain gets a walking 0011 pattern, with a phase of its own, for the longest chain's length plus 64 cycles. From the edge at which the first bit can arrive, every bit at ``scan_out`` is compared with the bit shifted in exactly one chain length earlier, with X counted as wrong. The chains start from X, so a chain longer than its trace shows X at its first compare. The simulator ran the netlist without trouble, so Verilator was not needed as a fallback.

On bad inputs:

.. code-block:: text

   flop 500 of chain 5 with RESET_B tied low
   FAIL  chain  5: 1098 flops, 65 bits compared, 32 wrong
         MISMATCH chain 5 after edge 1099: got 0, expected 1

   SCE of flop 700 of chain 9 tied to X
   FAIL  chain  9: 1097 flops, 66 bits compared, 66 wrong
         MISMATCH chain 9 after edge 1097: got x, expected 0

   SCD of flop 700 of chain 9 moved to an undriven net
   FAIL  chain 9: 0 scan successors after 700 flops

Four-state reset
----------------

``scripts/reset_x_check.py`` starts the block with every register at X, holds both resets low for 8 core_clk cycles (4 axi_clk cycles, the minimum for both together), releases them and runs 32 more cycles, with every input known and the test pins low. It samples a nanosecond after each core_clk edge, from the end of the reset's minimum length on, and fails on an unknown ``s_axil_aclk``, ``s_axis_tready``, ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tuser``, the control port's ready and valid outputs, or ``irq``. The interface specification has no separate reset warning output, so none is checked.

On the final netlist:

.. code-block:: text

   FAIL  s_axil_aclk: unknown in 33 samples, first at 53 ns
   FAIL  s_axis_tready: unknown in 57 samples, first at 80 ns
   PASS  m_axis_tvalid: known throughout
   FAIL  m_axis_tlast: unknown in 65 samples, first at 53 ns
   FAIL  m_axis_tuser: unknown in 65 samples, first at 53 ns
   FAIL  s_axil_awready: unknown in 65 samples, first at 53 ns
   ...
   FAIL  irq: unknown in 65 samples, first at 53 ns

The cause is the divider's toggle flop (``u_clock_divider.phase``), which has no reset so that axi_clk runs through every reset. In the netlist its D input is its own Q through an inverter, so from X it stays X, and so does axi_clk whenever core_clk is high. Every flop of the control domain then clocks X, and ``s_axis_tready`` follows ``CTRL.ENABLE`` into X once the core reset is released. In the RTL the toggle is written as an if, which a four-state simulator resolves to 1 at the first edge. To find whether anything else stays unknown, we ran the same testbench once more with the toggle's D input forced to 0 for the first edge and then released. Then only ``m_axis_tlast`` and ``m_axis_tuser`` stayed unknown, as in the RTL. That run was a diagnosis and is not part of the check.

``m_axis_tlast`` and ``m_axis_tuser`` are loaded with the output data register, which has no reset, so they are unknown until the first beat. AXI4-Stream ignores them while ``m_axis_tvalid`` is low, and the testbench's unknown-value check only judges data while valid is high, but a chip-level four-state simulation would see X on them after every core reset. Both misses stand in the pending list. A reset on the toggle and on the two sideband bits would clear them, which is a change to the RTL and was not made here.

On a bad input, the netlist with the core reset synchronizer's first stage fed from X keeps the core domain unknown, and ``m_axis_tvalid``, which passes on the real netlist, fails:

.. code-block:: text

   FAIL  m_axis_tvalid: unknown in 65 samples, first at 53 ns

Two other damaged netlists, with the reset of the ``m_axis_tvalid`` register removed and with its D input tied to X, still passed, because that register sits behind a clock gate that stays closed after the reset.

Utilization
-----------

``scripts/check_utilization.py`` takes the core from the rows of the placed DEF and the cell sizes from the LEFs. The specification sizes the core so that the synthesized cells, with every flop counted as its scan twin, and the macros fill 62% of it, and the script holds that start to 62% within one point. It prints the placed figures beside it, in both common forms, without a bound.

.. code-block:: text

   core 3388.32 x 1697.22 um, 5.7507 mm2
   macros 1.3375 mm2, placed cells 153369 of 2.3204 mm2 (no fill or decap)
   placed: cells over core less macros 52.6%, cells and macros over core 63.6%
   synthesized: cells 2.2209 mm2 with scan flops, cells over core less macros 50.3%, cells and macros over core 61.9%
   PASS  starting utilization 61.9% against the target 62% (within 1 point)
   placement added 0.0995 mm2 of cells, +1.7 points over the start

Placement added 0.0995 mm2 of cells, 1.7 points. On the routed DEF the same figures are 2.9 points over the start, with the clock tree and hold buffers. With the rows of the placed DEF cut to 90% of their length, the start became 65.0% and the script failed.

IR drop with feed points
------------------------

The integration notes assume the chip's TopMetal2 straps 10 um wide, one VDD and one VSS strap every 100 um, running east-west over the block. ``scripts/power_sources.py`` reads the block's TopMetal1 stripes from the routed DEF and writes a feed point wherever a strap lies wholly on a stripe of its own net, 17 on each of the 45 stripes of each net. The points go into ``signoff/power_sources.toml``, which the sign-off configuration includes beside the locked limits. A second file keeps 1,530 generated points out of the hand-written configuration, and the command adds included files up, so nothing in it can override another setting. ``make signoff`` writes the file afresh from the layout it has built before it runs the command, so a change of the grid shows as a change to the committed file.

``signoff run signoff/rubavu_sdd.toml --only ir -j 4 -D results=DIR`` on the saved layout ran the power check's workload on the final netlist and then the static analysis of each net:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1429 s
           note: static, with ideal supplies: VDD at the 765 points of power.sources; VSS at the 765 points of power.sources
   Total power      : 1.07e-01 W
   Worstcase IR drop: 9.66e-04 V      (VDD, 0.08%)
   Worstcase IR drop: 7.22e-04 V      (VSS)

The drop is 0.081%, against the specification's 3%, with the power of the workload run at the typical corner (1.2 V, 25 C). It is the block's share only, from the strap crossings down.

Clock-path slew
---------------

The constraints (``constraints/rubavu_sdd.sdc``) set no ``set_max_transition``, on clock paths or elsewhere, so the clock-path slew target does not apply and nothing is measured. ``make own-checks`` prints that and fails if the constraints gain a ``-clock_path`` limit, because a measurement script would then be needed.

Not run
-------

``make signoff`` was not run as a whole, and ``make own-checks`` ran on the saved layout only, not on a fresh build. The feed points rest on the strap pitch that the integration notes assume. No chip grid was drawn.

Follow-up: divider phase and stream sidebands
---------------------------------------------

The divider keeps its unreset toggle, which the specification requires (Clocks, resets and modes). The check now runs twice, with the toggle's D input forced to 0 and then to 1 for the first core_clk edge and released, and every other flop starting unknown. ``m_axis_tlast`` and ``m_axis_tuser`` now reset to 0 with ``m_axis_tvalid``. On the netlist of cbf69af, which predates the sideband reset, both phases leave only the two sidebands unknown; on the RTL with the reset, both phases pass:

.. code-block:: text

   FAIL  divider phase 0, m_axis_tlast: unknown in 65 samples, first at 53 ns
   FAIL  divider phase 0, m_axis_tuser: unknown in 65 samples, first at 53 ns
   ...
   PASS  0 unknown outputs or failed runs over both divider phases      (RTL)

Rubavu-SDD integration notes
============================

``rubavu_sdd`` is delivered as one hard block of 3470.88 um by 1727.46 um, with its long edges north and south. It uses Metal1 to Metal5 for signals and TopMetal1 for its power grid, and draws nothing on TopMetal2, which is left to the chip. This note gives what the chip must provide around the block: supplies, clocks, resets, scan and the placement of the pins. The ports and registers themselves are specified in the Rubavu-SDD interface specification.

Every figure below names the layout and run that gave it. The figures are from the 145 MHz layout of the RTL freeze (commit 1cc5432) and from the 150 MHz database that the timing ECO makes from it, both built by ``make`` in the fixed outline.

The two databases
-----------------

Two databases of the same design are delivered. They have the same outline, pins, macros, power grid, clock tree and scan chains, so either one fits the same place in the chip.

======== ======== ========================== =================== =====================================
Database Period   Results                    Views               State
======== ======== ========================== =================== =====================================
145 MHz  6.896 ns ``build/flow/results``     ``build/views/145`` SIGNOFF PASS, also at release 1.0 (run record Release 1.0)
150 MHz  6.666 ns ``build/flow/results_150`` ``build/views/150`` SIGNOFF PASS, also at release 1.0 (run record Release 1.0)
======== ======== ========================== =================== =====================================

The 145 MHz database ships first. The 150 MHz database is made from a copy of it by timing ECO (specification, Timing ECO to 150 MHz). The ECO added 10 hold delay cells and resized 9 cells in the region engine, 3 of which the legalizer moved by up to 11 um, so the two databases differ only in those cells, their wires and the fill around them (run record Timing ECO rounds to 150 MHz). Both abstracts are 3470.88 x 1727.46 um with the same 286 signal pins (run record Hand-off views).

The two sets of views carry the same cell and library names. They are told apart by their folder and by the period in their SDC files (``create_clock -period 6.896`` or ``6.666``).

Pins
----

All signal pins sit on the die edge, on Metal2 on the north and south edges and on Metal3 on the east and west edges. The positions are those of the DEF of the 145 MHz database, and the frozen check of the 150 MHz configuration found every pin in the same place:

============ ============================================== ======== ===================================
Edge         Ports                                          Pins     Position
============ ============================================== ======== ===================================
west         ``s_axis_*`` (height-map input)                67       y = 779.10 um to 945.42 um
east         ``m_axis_*`` (result output)                   68       y = 851.76 um to 1020.60 um
north        ``s_axil_*``, ``irq``, clock and reset pins    117      x = 1938.72 um to 2495.52 um
south        ``test_mode``, ``scan_en``, ``scan_*``         34       x = 2023.20 um to 2181.60 um
============ ============================================== ======== ===================================

On the north edge ``s_axil_aresetn``, ``core_rst_n``, ``core_clk`` and ``s_axil_aclk`` sit together at x = 2207.52 um to 2221.92 um, between ``s_axil_bresp[0]`` and ``s_axil_bresp[1]``. The input stream comes from the laser-profile front end to the west and the results leave east towards the report DMA.

Power
-----

The block has one supply pair, ``VDD`` (1.2 V nominal) and ``VSS``. Both pins are the block's TopMetal1 stripes, which run north-south over the whole core, SRAMs included:

============ ========= ============================== ===========================================
Net          Stripes   Centres (x, from the die's     Extent
                       west edge)
============ ========= ============================== ===========================================
``VDD``      45        91.72 um + n x 75.6 um         y = 14.9 um to 1712.6 um
``VSS``      45        53.92 um + n x 75.6 um         y = 14.9 um to 1712.6 um
============ ========= ============================== ===========================================

Every stripe is 2.2 um wide, so a VDD and a VSS stripe sit 37.8 um apart and each net repeats every 75.6 um. The SRAMs' own ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins are joined to these nets inside the block, so the chip connects nothing to the macros.

The chip feeds the block from TopMetal2 straps that run east-west over it and drop onto the stripes with TopVia2 wherever a strap crosses a stripe of its own net. We assume straps 10 um wide, with one VDD and one VSS strap in every 100 um of height. Over the block the VDD straps are centred at y = 25 um + n x 100 um and the VSS straps at y = 75 um + n x 100 um, which gives 17 crossings on each stripe and 765 feed points on each net. A chip grid with a coarser pitch, or one shifted against these positions, must be checked again with its own feed points. The feed points are generated from the routed DEF by ``scripts/power_sources.py`` into ``signoff/power_sources.toml``, which both sign-off configurations include, and the strap width, pitch and positions above are the script's defaults.

TopMetal2 spacing
~~~~~~~~~~~~~~~~~

The kit's rule TM2.bR asks for 5 um between two TopMetal2 lines where one of them is wider than 5 um and they run side by side for over 50 um. It binds the chip's straps and rings over and around the block, because every strap is wider than 5 um and crosses the whole block. With the straps above, neighbouring VDD and VSS straps are 40 um apart. The block itself has no TopMetal2 shape, which ``scripts/check_topmetal2.py`` checks on the GDS of each database, so the chip has only its own straps to measure against the rule.

IR drop
~~~~~~~

The specification allows a static drop of 3% on each rail, and the drops of the chip's grid and of the block add. We judge the block's share from the TopMetal2 crossings down to the cells, with every feed point held at the ideal supply:

============ ================ =========== =========== ======================================================
Database     Power            VDD         VSS         Run
============ ================ =========== =========== ======================================================
145 MHz      114.7 mW         0.080%      0.084%      whole sign-off of the 145 MHz layout (run record Sign-off runs)
150 MHz      118.6 mW         0.083%      0.087%      whole sign-off of the 150 MHz database (run record Sign-off runs)
============ ================ =========== =========== ======================================================

The power is that of the testbench's workload run at the typical corner. We claim 0.1% of each rail for the block, which covers both figures, and leave 2.9% to the chip's grid down to the crossings.

Clocks
------

================== ===== ========================================================================================
Port               Side  Connection
================== ===== ========================================================================================
``core_clk``       north core clock from the chip's clock tree, 6.896 ns (145 MHz) or 6.666 ns (150 MHz), 20 ns in shift
``s_axil_aclk``    north output, core_clk divided by two inside the block, for the AXI4-Lite master
================== ===== ========================================================================================

Inside the block a clock gate passes every second core_clk pulse. The divided clock, ``axi_clk`` in the constraints, shares the core tree and is synchronous to core_clk, at 13.792 ns or 13.332 ns. It leaves the block on ``s_axil_aclk``, where the constraints define it again as the forwarded clock ``axi_clk_fwd``. The control port is timed against that output, so the AXI4-Lite master must run on ``s_axil_aclk`` and not on a divider of its own. Its rising edge follows the divider's, and either phase against core_clk is valid, because the divider's toggle has no reset. The clock keeps running through both resets, since the master's reset is released on it.

The models of both databases give the delay from ``core_clk`` to ``s_axil_aclk`` at their smallest input slew and load as 2.235 ns at the slow corner, 1.387 ns at the typical and 0.911 ns at the fast (run record Hand-off views). The tree's latency to the register clock pins is the same in both databases, because the ECO keeps the tree:

=================== ====== ========== ========== ========== ==========
Group               pins   slow mean  slow range fast mean  fast range
=================== ====== ========== ========== ========== ==========
core_clk flops      19,658 1.793      0.193      0.793      0.086
core_clk SRAMs      19     1.690      0.234      0.746      0.108
axi_clk flops       161    1.829      0.070      0.791      0.028
=================== ====== ========== ========== ========== ==========

These are in ns, from ``make clock-report STAGE=6_final`` on the 145 MHz layout. The 150 MHz database has the same tree, which its frozen check compares.

Resets
------

================== ===== ========================================================================
Port               Side  Connection
================== ===== ========================================================================
``core_rst_n``     north core reset, active low, asynchronous to the block
``s_axil_aresetn`` north control reset, active low, released on ``s_axil_aclk`` by the master's reset logic
================== ===== ========================================================================

Both reset pins pass a two-flop synchronizer inside the block, so the chip needs no synchronizer of its own. A change at a pin acts at its domain's third clock edge. The minimum lengths are:

======================== ============== =========== ===========
Reset                    Cycles         145 MHz     150 MHz
======================== ============== =========== ===========
``core_rst_n`` alone     4 core_clk     27.6 ns     26.7 ns
``s_axil_aresetn`` alone 4 axi_clk      55.2 ns     53.3 ns
both together            4 axi_clk      55.2 ns     53.3 ns
======================== ============== =========== ===========

The core reset alone clears the data path, the event bits and the counters. The input stops taking beats, a tile in flight and any output in progress are lost, and the output stream can end without ``tlast``, while the control port keeps working. The control reset alone returns the AXI4-Lite slave and the registers to their reset values. ``CTRL.ENABLE`` goes to 0, so the input pauses, a running tile completes, and no new tile starts until the reset is released. The interface specification (Resets) gives exactly what each reset does and when each output settles. Both reset pins are timed as asynchronous inputs with a bound of one core_clk period and no hold check.

Scan
----

The block contains 16 scan chains of 1,238 to 1,240 flops, 19,819 flops in all, with every flop on a chain (the scan flush of ``make signoff``). ``scripts/compare_frozen.py`` finds the chains of both databases in the same order. Their ports are at the south edge, near the centre:

============== ======================================================
Port           Shift setting
============== ======================================================
``test_mode``  1, bypasses the reset synchronizers and opens every clock gate
``scan_en``    1
``scan_in``    16 chain inputs, one per chain
``scan_out``   16 chain outputs, one per chain
============== ======================================================

In shift both reset pins must be held high, and core_clk runs at 50 MHz (20 ns). In functional operation ``test_mode`` and ``scan_en`` are tied low.

Port budgets
------------

Every budget counts from the mean clock arrival at the block's registers. The delays outside the block stay the same in ns at both frequencies, so the raise to 150 MHz takes its 0.23 ns (0.46 ns on the control port) from the paths inside. The time inside is the period less the delay outside, before the clock uncertainty of 0.2 ns for setup (0.05 ns for hold) comes off it. The minimum delay outside is 0 ns everywhere.

=================================== =============== ======= ================== ==================
Ports                               Clock           Outside Inside at 145 MHz  Inside at 150 MHz
=================================== =============== ======= ================== ==================
``s_axis_tdata``, ``tvalid``,       core_clk        2.7 ns  4.196 ns           3.966 ns
``tlast`` in, ``s_axis_tready`` out
``m_axis_*`` out, ``m_axis_tready`` core_clk        3.3 ns  3.596 ns           3.366 ns
in
``s_axil_*`` and ``irq``            ``s_axil_aclk`` 6.0 ns  7.792 ns           7.332 ns
``test_mode``, ``scan_en``,         core_clk        5.0 ns  1.896 ns           1.666 ns
``scan_in``, ``scan_out`` (func)
every port in shift                 core_clk        5.0 ns  15.0 ns            15.0 ns
=================================== =============== ======= ================== ==================

The east output budget is larger than the west one because the report DMA sits far away. Every input has an ``sg13g2_buf_4`` as its driver and every output a load of 20 fF in the constraints.

Timing views
------------

``make views`` writes the views of both databases under ``build/views/145`` and ``build/views/150``, never committed: the GDS, a LEF abstract with ``VDD`` and ``VSS`` on TopMetal1, a Liberty model and a SPEF at the slow, typical and fast corners, the SDC of each mode at the database's period, and the netlist with and without supply pins. Each corner's SPEF and SDC come from a session of their own, with only that corner's Liberty loaded, and its model from one more session, so no model carries another corner's delays. The model session reads the constraints without the ports' driving cells, because the model would otherwise count the driver of ``core_clk`` into every arc. The SDC views keep the driving cells. The SPEF is the nominal extraction with the capacitance 12% higher at the slow corner and 12% lower at the fast one, as sign-off reads its corners. The model counts from the clock port with no source latency. OpenROAD read every view back into a fresh session and timed it against its SPEF (run record Hand-off views):

======== ============ ============ ============ ============
Database slow setup   slow hold    fast setup   fast hold
======== ============ ============ ============ ============
145 MHz  +0.249 ns    +0.143 ns    +1.222 ns    +0.039 ns
150 MHz  +0.076 ns    +0.184 ns    +0.992 ns    +0.046 ns
======== ============ ============ ============ ============

The 145 MHz views are timed at 6.896 ns and the 150 MHz views at 6.666 ns. Sign-off, which extracts the layout with its own tool, is the reference for both (run record Sign-off runs).

The corners are slow 1.08 V and 125 C, typical 1.2 V and 25 C, and fast 1.32 V and -40 C (the SRAMs' fast view is at -55 C).

Known misses
------------

These are open on the databases above, and the chip should plan around them:

- Sign-off's equivalence proof leaves 1,706 of 64,274 compare points to random simulation, and our own proofs run with the control rule off, so glitches on clocks and resets are not checked.
- The kit's extra DRC rules and density were not run, and the SRAMs are black boxes to DRC and LVS.
- The feed points and the TopMetal2 spacing rest on the assumed strap pitch above. No chip grid was drawn, and no view was tried in a chip-level integration or against flat timing at a top level.
- The netlist with supply pins has no ``VDD`` or ``VSS`` on the fill cells and antenna diodes, whose Liberty has none.
- Global routing of the 145 MHz layout overflows by one track at the east mouth of the channel ``tb_south``. Detailed routing ends clean, and both databases pass DRC and LVS.
- The block has 163,598 cells, above the 150,000 to which the requirements expect the sign-off to fit at 130 nm.
- Three mutants of sign-off's draw survive its mutant check, each with a test of its own outside the top-level testbench (verification plan, Mutants). The bars are met.

Rubavu-SDD integration notes
============================

``rubavu_sdd`` is delivered as one hard block of 3645.6 um by 1814.4 um, with its long edges north and south. It uses Metal1 to Metal5 for signals and TopMetal1 for its power grid, and draws nothing on TopMetal2, which is left to the chip. This note gives what the chip must provide around the block: supplies, clocks, resets, scan and the placement of the pins. The ports and registers themselves are specified in the Rubavu-SDD interface specification.

Every figure below names the layout and run that gave it. The figures are from the 145 MHz layout of release 1.1, the RTL freeze (commit 1cc5432) in the outline of 62% starting utilization, and from the 150 MHz database that the timing ECO makes from it, both built by ``make``. The section Changes from release 1.0 lists what moved for the chip's floorplan.

The two databases
-----------------

Two databases of the same design are delivered. They have the same outline, pins, macros, power grid, clock tree and scan chains, so either one fits the same place in the chip.

======== ======== ========================== =================== =====================================
Database Period   Results                    Views               State
======== ======== ========================== =================== =====================================
145 MHz  6.896 ns ``build/flow/results``     ``build/views/145`` SIGNOFF PASS at release 1.1 (run record Release 1.1)
150 MHz  6.666 ns ``build/flow/results_150`` ``build/views/150`` SIGNOFF PASS at release 1.1 (run record Release 1.1)
======== ======== ========================== =================== =====================================

The 145 MHz database ships first. The 150 MHz database is made from a copy of it by timing ECO (specification, Timing ECO to 150 MHz). The ECO added 5 hold delay cells (four before outputs of the control port, one before a tile buffer's data pin) and resized 74 cells on the paths under its setup margin (in the first round 36 ends in the region engine and one in the reducer), 12 of which the legalizer moved to legal sites, so the two databases differ only in those cells, their wires and the fill around them (run record Release 1.1, Timing ECO to 150 MHz). Both abstracts are 3645.6 x 1814.4 um with the same 286 signal pins (run record Release 1.1, Hand-off views).

The two sets of views carry the same cell and library names. They are told apart by their folder and by the period in their SDC files (``create_clock -period 6.896`` or ``6.666``).

Pins
----

All signal pins sit on the die edge, on Metal2 on the north and south edges and on Metal3 on the east and west edges. The positions are those of the DEF of the 145 MHz database, and the frozen check of the 150 MHz configuration found every pin in the same place:

============ ============================================== ======== ===================================
Edge         Ports                                          Pins     Position
============ ============================================== ======== ===================================
west         ``s_axis_*`` (height-map input)                67       y = 822.78 um to 989.10 um
east         ``m_axis_*`` (result output)                   68       y = 913.92 um to 1082.76 um
north        ``s_axil_*``, ``irq``, clock and reset pins    117      x = 2055.84 um to 2612.64 um
south        ``test_mode``, ``scan_en``, ``scan_*``         34       x = 2120.64 um to 2279.04 um
============ ============================================== ======== ===================================

On the north edge ``s_axil_aresetn``, ``core_rst_n``, ``core_clk`` and ``s_axil_aclk`` sit together at x = 2324.64 um to 2339.04 um, between ``s_axil_bresp[0]`` and ``s_axil_bresp[1]``. The input stream comes from the laser-profile front end to the west and the results leave east towards the report DMA.

Power
-----

The block has one supply pair, ``VDD`` (1.2 V nominal) and ``VSS``. Both pins are the block's TopMetal1 stripes, which run north-south over the whole core, SRAMs included:

============ ========= ============================== ===========================================
Net          Stripes   Centres (x, from the die's     Extent
                       west edge)
============ ========= ============================== ===========================================
``VDD``      47        91.72 um + n x 75.6 um         y = 14.9 um to 1799.5 um
``VSS``      47        53.92 um + n x 75.6 um         y = 14.9 um to 1799.5 um
============ ========= ============================== ===========================================

Every stripe is 2.2 um wide, so a VDD and a VSS stripe sit 37.8 um apart and each net repeats every 75.6 um. The SRAMs' own ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins are joined to these nets inside the block, so the chip connects nothing to the macros.

The chip feeds the block from TopMetal2 straps that run east-west over it and drop onto the stripes with TopVia2 wherever a strap crosses a stripe of its own net. We assume straps 10 um wide, with one VDD and one VSS strap in every 100 um of height. Over the block the VDD straps are centred at y = 25 um + n x 100 um and the VSS straps at y = 75 um + n x 100 um, which gives 18 crossings on each stripe and 846 feed points on each net. A chip grid with a coarser pitch, or one shifted against these positions, must be checked again with its own feed points. The feed points are generated from the routed DEF by ``scripts/power_sources.py`` into ``signoff/power_sources.toml``, which both sign-off configurations include, and the strap width, pitch and positions above are the script's defaults.

TopMetal2 spacing
~~~~~~~~~~~~~~~~~

The kit's rule TM2.bR asks for 5 um between two TopMetal2 lines where one of them is wider than 5 um and they run side by side for over 50 um. It binds the chip's straps and rings over and around the block, because every strap is wider than 5 um and crosses the whole block. With the straps above, neighbouring VDD and VSS straps are 40 um apart. The block itself has no TopMetal2 shape, which ``scripts/check_topmetal2.py`` checks on the GDS of each database, so the chip has only its own straps to measure against the rule.

IR drop
~~~~~~~

The specification allows a static drop of 3% on each rail, and the drops of the chip's grid and of the block add. We judge the block's share from the TopMetal2 crossings down to the cells, with every feed point held at the ideal supply:

============ ================ =========== =========== ======================================================
Database     Power            VDD         VSS         Run
============ ================ =========== =========== ======================================================
145 MHz      116.6 mW         0.068%      0.071%      ``make signoff`` of release 1.1 (run record Release 1.1)
150 MHz      120.6 mW         0.071%      0.074%      ``make signoff`` of release 1.1 (run record Release 1.1)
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

The models of both databases give the delay from ``core_clk`` to ``s_axil_aclk`` at their smallest input slew and load as 2.348 ns at the slow corner, 1.474 ns at the typical and 0.991 ns at the fast (run record Release 1.1, Hand-off views), against 2.235, 1.387 and 0.911 ns in release 1.0. The tree's latency to the register clock pins is the same in both databases, because the ECO keeps the tree:

=================== ====== ========== ========== ========== ==========
Group               pins   slow mean  slow range fast mean  fast range
=================== ====== ========== ========== ========== ==========
core_clk flops      19,658 1.924      0.202      0.856      0.084
core_clk SRAMs      19     1.811      0.183      0.809      0.073
axi_clk flops       161    1.962      0.051      0.878      0.023
=================== ====== ========== ========== ========== ==========

These are in ns, from ``make clock-report STAGE=6_final`` on the 145 MHz layout of release 1.1. The tree of release 1.0 was about 0.13 ns shorter at the slow corner and 0.06 ns at the fast, since the core was smaller. The 150 MHz database has the same tree, which its frozen check compares.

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

Changes from release 1.0
------------------------

Release 1.1 lays the same netlist out in a larger outline, so the chip's floorplan must make room for it and move its connections:

- The block grows from 3470.88 x 1727.46 um (6.00 mm2) to 3645.6 x 1814.4 um (6.61 mm2), 174.72 um wider and 86.94 um taller. The core is 3564.96 x 1784.16 um at (40.32, 15.12) um from the die's south-west corner, against 3390.24 x 1697.22 um at the same offset.
- Every pin stays on its side and in its order, and the pin count (286 signal pins) is the same. The windows moved with the macro places: the west pins 43.7 um north, the east pins 62.2 um north, the north pins 117.1 um east and the south pins 97.4 um east (tables above).
- The TopMetal1 stripes keep their pitch of 75.6 um and their first positions, and two more of each net cover the wider core (47 each). They run 86.9 um further north. With the assumed TopMetal2 straps, the two more stripes and one more strap of each net over the taller block give 846 feed points on each net, against 765.
- The clock tree's latency to the registers is about 0.13 ns longer at the slow corner and 0.06 ns at the fast (table Clocks). A chip that balanced its tree to release 1.0's views must balance it again to these.
- The timing views, abstract and GDS of both databases are new; those of release 1.0 do not fit the new outline.

Scan
----

The block contains 16 scan chains of 1,238 to 1,239 flops, 19,819 flops in all, with every flop on a chain (the scan flush of ``make signoff``). ``scripts/compare_frozen.py`` finds the chains of both databases in the same order. Their ports are at the south edge, near the centre:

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

``make views`` writes the views of both databases under ``build/views/145`` and ``build/views/150``, never committed: the GDS, a LEF abstract with ``VDD`` and ``VSS`` on TopMetal1, a Liberty model and a SPEF at the slow, typical and fast corners, the SDC of each mode at the database's period, and the netlist with and without supply pins. Each corner's SPEF and SDC come from a session of their own, with only that corner's Liberty loaded, and its model from one more session, so no model carries another corner's delays. The model session reads the constraints without the ports' driving cells, because the model would otherwise count the driver of ``core_clk`` into every arc. The SDC views keep the driving cells. The SPEF is the nominal extraction with the capacitance 12% higher at the slow corner and 12% lower at the fast one, as sign-off reads its corners. The model counts from the clock port with no source latency. OpenROAD read every view back into a fresh session and timed it against its SPEF (run record Release 1.1, Hand-off views):

======== ============ ============ ============ ============
Database slow setup   slow hold    fast setup   fast hold
======== ============ ============ ============ ============
145 MHz  +0.175 ns    +0.157 ns    +1.229 ns    +0.025 ns
150 MHz  +0.064 ns    +0.202 ns    +0.999 ns    +0.041 ns
======== ============ ============ ============ ============

The 145 MHz views are timed at 6.896 ns and the 150 MHz views at 6.666 ns. Sign-off, which extracts the layout with its own tool, is the reference for both (run record Release 1.1).

The corners are slow 1.08 V and 125 C, typical 1.2 V and 25 C, and fast 1.32 V and -40 C (the SRAMs' fast view is at -55 C).

Known misses
------------

These are open on the databases above, and the chip should plan around them:

- Sign-off's equivalence proof leaves 1,706 of 64,274 compare points to random simulation, and our own proofs run with the control rule off, so glitches on clocks and resets are not checked.
- The kit's extra DRC rules and density were not run, and the SRAMs are black boxes to DRC and LVS.
- The feed points and the TopMetal2 spacing rest on the assumed strap pitch above. No chip grid was drawn, and no view was tried in a chip-level integration or against flat timing at a top level.
- The netlist with supply pins has no ``VDD`` or ``VSS`` on the fill cells and antenna diodes, whose Liberty has none.
- Global routing of the 145 MHz layout overflows by 197 tracks over the die, almost all of it in the north tile-buffer channel where the buses turn into the gap between the tile-buffer columns, and by none at any channel mouth. Detailed routing ends clean, and both databases pass DRC and LVS.
- The block has 163,579 standard cells and 19 SRAMs, above the 150,000 cells to which the requirements expect the sign-off to fit at 130 nm.
- Three mutants of sign-off's draw survive its mutant check, each with a test of its own outside the top-level testbench (verification plan, Mutants). The bars are met.

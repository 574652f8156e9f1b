Rubavu-SDD integration notes
============================

``rubavu_sdd`` is delivered as one hard block of 3465.6 um by 1723.68 um, with its long edges north and south. It uses Metal1 to Metal5 for signals and TopMetal1 for its power grid, and draws nothing on TopMetal2, which is left to the chip. This note gives what the chip must provide around the block: supplies, clocks, resets, scan and the placement of the pins. The ports and registers themselves are specified in the Rubavu-SDD interface specification.

Every figure below names the layout and run that gave it. The figures are from release 1.2, whose RTL is frozen at commit 31d845d and laid out in the outline that 62% starting utilization gives for its smaller netlist, and from the 150 MHz database that the timing ECO makes from it, both built by ``make``. The section Changes from release 1.1 lists what moved for the chip's floorplan.

The two databases
-----------------

Two databases of the same design are delivered. They have the same outline, pins, macros, power grid, clock tree and scan chains, so either one fits the same place in the chip.

======== ======== ========================== =================== ============ ============
Database Period   Results                    Views               Setup slack  Hold slack
======== ======== ========================== =================== ============ ============
145 MHz  6.896 ns ``build/flow/results``     ``build/views/145`` +0.243 ns    +0.033 ns
150 MHz  6.666 ns ``build/flow/results_150`` ``build/views/150`` +0.080 ns    +0.067 ns
======== ======== ========================== =================== ============ ============

The slack is sign-off's worst over both modes and the slow, typical and fast corners, from its slack and electrical checks of each database at its own period (``signoff run`` with ``--only slack,electrical``), in which every item passes. The power and IR drop of both databases come from the ``make signoff`` of release 1.2 (section IR drop).

The 145 MHz database ships first. The 150 MHz database is made from a copy of it by timing ECO (specification, Timing ECO to 150 MHz). Sign-off's slack check of the 145 MHz database at 6.666 ns read +0.013 ns of setup. The ECO's own extraction reads the region engine's paths worse and found 11 ends there under its margin, so the ECO resized seven cells on the paths to the engine's stage-two registers, added three hold delay cells before outputs of the control port, and moved no cell (run record Release 1.2, Timing ECO to 150 MHz). The instance names are those of the ECO's round logs, and the cells those of the two DEF files:

======================== ==================== ======================== ==========================================================
Instance                 145 MHz              150 MHz                  Place
======================== ==================== ======================== ==========================================================
``eco_hold_r0_159014``   none                 ``sg13g2_dlygate4sd1_1`` before the output buffer of ``s_axil_rvalid``
``eco_hold_r0_259015``   none                 ``sg13g2_dlygate4sd1_1`` before the output buffer of ``s_axil_rdata[30]``
``eco_hold_r0_359016``   none                 ``sg13g2_dlygate4sd1_1`` before the output buffer of ``s_axil_rdata[31]``
``_209113_``             ``sg13g2_and3_2``    ``sg13g2_and3_1``        region engine, to ``r2_item_bundle`` and ``r2_item_index``
``_225842_``             ``sg13g2_and3_2``    ``sg13g2_and3_1``        region engine, to ``r2_item_index``
``_233710_``             ``sg13g2_nor2_2``    ``sg13g2_nor2_1``        region engine, to ``r2_item_root``, ``r2_root_equal`` and ``r2_root_below``
``_241054_``             ``sg13g2_a21oi_2``   ``sg13g2_a21oi_1``       region engine, to ``r2_root_equal`` and ``r2_root_below``
``_241148_``             ``sg13g2_a21o_2``    ``sg13g2_a21o_1``        region engine, to ``r2_root_below``
``_241157_``             ``sg13g2_nand2_2``   ``sg13g2_nand2_1``       region engine, to ``r2_root_equal`` and ``r2_root_below``
``_241506_``             ``sg13g2_nor2_2``    ``sg13g2_nor2_1``        region engine, to ``r2_root_equal``
======================== ==================== ======================== ==========================================================

The registers in the last column are those of the engine that each resized cell drives through its logic cone in the 150 MHz netlist. Each resized cell keeps its place. Apart from these ten cells, the two DEF files differ only in the wires of the changed nets and in the fill around the cells, where 43 fill cells take the place of 39, so the 150 MHz database has 343,308 instances with the fill against 343,301.

The two sets of views carry the same cell and library names, and their abstracts are the same file. They are told apart by their folder and by the period in their SDC files (``create_clock -period 6.8960`` or ``6.6660``).

Pins
----

All signal pins sit on the die edge, on Metal2 on the north and south edges and on Metal3 on the east and west edges. The positions are the pin centres in the DEF of the 145 MHz database, measured from the die's south-west corner. The DEF of the 150 MHz database has every pin, the supply pins included, in the same place and with the same shape:

============ ============================================== ======== =================================== ========
Edge         Ports                                          Pins     Position                            Pitch
============ ============================================== ======== =================================== ========
west         ``s_axis_*`` (height-map input)                67       y = 777.42 um to 943.74 um          2.52 um
east         ``m_axis_*`` (result output)                   68       y = 868.56 um to 1037.40 um         2.52 um
north        ``s_axil_*``, ``irq``, clock and reset pins    117      x = 1966.08 um to 2522.88 um        4.8 um
south        ``test_mode``, ``scan_en``, ``scan_*``         34       x = 1895.52 um to 2053.92 um        4.8 um
============ ============================================== ======== =================================== ========

On the north edge ``s_axil_aresetn``, ``core_rst_n``, ``core_clk`` and ``s_axil_aclk`` sit together at x = 2234.88 um to 2249.28 um, between ``s_axil_bresp[0]`` and ``s_axil_bresp[1]``. The input stream comes from the laser-profile front end to the west and the results leave east towards the report DMA.

Power
-----

The block has one supply pair, ``VDD`` (1.2 V nominal) and ``VSS``. Both pins are the block's TopMetal1 stripes, which run north-south over the whole core, SRAMs included:

============ ========= ============================== ===========================================
Net          Stripes   Centres (x, from the die's     Extent
                       west edge)
============ ========= ============================== ===========================================
``VDD``      45        91.72 um + n x 75.6 um         y = 14.9 um to 1708.78 um
``VSS``      45        53.92 um + n x 75.6 um         y = 14.9 um to 1708.78 um
``VSS``      1         2347.58 um                     y = 14.49 um to 136.71 um
============ ========= ============================== ===========================================

Every stripe is 2.2 um wide, so a VDD and a VSS stripe sit 37.8 um apart and each net repeats every 75.6 um. Sixteen of the long VSS stripes reach 0.41 um further at one end or both. The short VSS stripe stands between the two equivalence-table SRAMs on the south edge, and it is part of the ``VSS`` pin in the DEF and in the abstract. The SRAMs' own ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins are joined to these nets inside the block, so the chip connects nothing to the macros.

The chip feeds the block from TopMetal2 straps that run east-west over it and drop onto the stripes with TopVia2 wherever a strap crosses a stripe of its own net. We assume straps 10 um wide, with one VDD and one VSS strap in every 100 um of height:

======== ========================= ============================ ============
Net      Strap centres             Straps on each stripe        Feed points
======== ========================= ============================ ============
``VDD``  y = 25 um + n x 100 um    17                           765
``VSS``  y = 75 um + n x 100 um    17, and 1 on the short one   766
======== ========================= ============================ ============

A chip grid with a coarser pitch, or one shifted against these positions, must be checked again with its own feed points. The feed points are generated from the routed DEF by ``scripts/power_sources.py`` into ``signoff/power_sources.toml``, which both sign-off configurations include, and the strap width, pitch and positions above are the script's defaults. The script gives the same points from the DEF of either database.

TopMetal2 spacing
~~~~~~~~~~~~~~~~~

The kit's rule TM2.bR asks for 5 um between two TopMetal2 lines where one of them is wider than 5 um and they run side by side for over 50 um. It binds the chip's straps and rings over and around the block, because every strap is wider than 5 um and crosses the whole block. With the straps above, neighbouring VDD and VSS straps are 40 um apart. The block itself has no TopMetal2 shape, which ``scripts/check_topmetal2.py`` checks on the GDS of each database (it passes on both), so the chip has only its own straps to measure against the rule.

IR drop
~~~~~~~

The specification allows a static drop of 3% on each rail, and the drops of the chip's grid and of the block add. We judge the block's share from the TopMetal2 crossings down to the cells, with every feed point held at the ideal supply. The power is that of the testbench's workload run at the typical corner.

============ ================ ================ ================ ==========================================
Database     Power            VDD              VSS              Run
============ ================ ================ ================ ==========================================
145 MHz      107.3 mW         0.084% (1.01 mV) 0.082% (0.98 mV) ``make signoff`` of commit 5ede95d
150 MHz      111.0 mW         0.087% (1.04 mV) 0.085% (1.02 mV) ``make signoff`` of commit 5ede95d
============ ================ ================ ================ ==========================================

We claim for the block 0.1% of each rail, which covers both databases, and leave the rest of the 3% to the chip's grid down to the crossings. Release 1.1 claimed the same 0.1% against drops of 0.068% to 0.074%. The worst drop of both nets sits at about (1051, 1113) um from the die's south-west corner. The block now has 45 stripes of each net against 47 and 765 and 766 feed points against 846, and its drops are about 0.015 points above release 1.1's.

Clocks
------

================== ===== ========================================================================================
Port               Side  Connection
================== ===== ========================================================================================
``core_clk``       north core clock from the chip's clock tree, 6.896 ns (145 MHz) or 6.666 ns (150 MHz), 20 ns in shift
``s_axil_aclk``    north output, core_clk divided by two inside the block, for the AXI4-Lite master
================== ===== ========================================================================================

Inside the block a clock gate passes every second core_clk pulse. The divided clock, ``axi_clk`` in the constraints, shares the core tree and is synchronous to core_clk, at 13.792 ns or 13.332 ns. It leaves the block on ``s_axil_aclk``, where the constraints define it again as the forwarded clock ``axi_clk_fwd``. The control port is timed against that output, so the AXI4-Lite master must run on ``s_axil_aclk`` and not on a divider of its own. Its rising edge follows the divider's, and either phase against core_clk is valid, because the divider's toggle has no reset. The clock keeps running through both resets, since the master's reset is released on it.

The models of the 145 MHz database give the delay from ``core_clk`` to ``s_axil_aclk`` at their smallest input slew and load as 2.229 ns at the slow corner, 1.422 ns at the typical and 0.961 ns at the fast, and those of the 150 MHz database 2.229, 1.422 and 0.962 ns (``make views`` of release 1.2). Release 1.1's models gave 2.348, 1.474 and 0.991 ns. The tree's latency to the register clock pins is:

=================== ====== ========== ========== ========== ==========
Group               pins   slow mean  slow range fast mean  fast range
=================== ====== ========== ========== ========== ==========
core_clk flops      16,984 1.780      0.175      0.790      0.088
core_clk SRAMs      19     1.605      0.145      0.716      0.062
axi_clk flops       161    1.783      0.062      0.785      0.032
=================== ====== ========== ========== ========== ==========

These are in ns, from ``make clock-report STAGE=6_final`` on the 145 MHz layout of release 1.2. The tree of release 1.1 was 0.14 to 0.21 ns longer at the slow corner and 0.07 to 0.09 ns at the fast, since its core was larger. The 150 MHz database has the same tree, because the ECO keeps it. Its DEF holds the same 3,976 clock nets as the 145 MHz one, with the same connections and wires, and none of the ECO's ten cells is on them. The clock report itself was run on the 145 MHz layout only.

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

The block contains 16 scan chains of 1,071 to 1,072 flops, 17,145 flops in all, with every flop on a chain. The scan flush of ``make netlist-checks`` shifted through every chain of the 145 MHz netlist without a mismatch, and ``scripts/compare_frozen.py`` finds the chains of both databases in the same order. Their ports are at the south edge, just east of its centre:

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

``make views`` writes the views of both databases under ``build/views/145`` and ``build/views/150``, never committed: the GDS, a LEF abstract with ``VDD`` and ``VSS`` on TopMetal1, a Liberty model and a SPEF at the slow, typical and fast corners, the SDC of each mode at the database's period, and the netlist with and without supply pins. Each corner's SPEF and SDC come from a session of their own, with only that corner's Liberty loaded, and its model from one more session, so no model carries another corner's delays. The model session reads the constraints without the ports' driving cells, because the model would otherwise count the driver of ``core_clk`` into every arc. The SDC views keep the driving cells. The SPEF is the nominal extraction with the capacitance 12% higher at the slow corner and 12% lower at the fast one, as sign-off reads its corners. The model counts from the clock port with no source latency. OpenROAD read every view back into a fresh session and timed it against its SPEF (``make views`` of release 1.2):

======== ============ ============ ============ ============
Database slow setup   slow hold    fast setup   fast hold
======== ============ ============ ============ ============
145 MHz  +0.167 ns    +0.164 ns    +1.210 ns    +0.019 ns
150 MHz  +0.006 ns    +0.201 ns    +0.980 ns    +0.047 ns
======== ============ ============ ============ ============

The 145 MHz views are timed at 6.896 ns and the 150 MHz views at 6.666 ns. Both read-backs found an abstract of 3465.60 x 1723.68 um with 286 signal pins, the same number as the model's pins and the netlist's signal ports. The read-back extracts with the router's rules, which read the region engine's setup paths 0.045 to 0.084 ns worse than sign-off on this layout (run record Flow and sign-off timing, release 1.2 candidate). That is why the 150 MHz views show +0.006 ns of setup where sign-off reads +0.080 ns. Sign-off, which extracts the layout with its own tool, is the reference for both.

The corners are slow 1.08 V and 125 C, typical 1.2 V and 25 C, and fast 1.32 V and -40 C (the SRAMs' fast view is at -55 C).

Changes from release 1.1
------------------------

Release 1.2 lays a smaller netlist out in a smaller outline, so the chip's floorplan must move its connections:

- The block shrinks from 3645.6 x 1814.4 um (6.61 mm2) to 3465.6 x 1723.68 um (5.97 mm2). It is 180.0 um narrower and 90.72 um lower, which takes 0.64 mm2 (9.7%) off its area. The core is 3384.96 x 1693.44 um at (40.32, 15.12) um from the die's south-west corner, against 3564.96 x 1784.16 um at the same offset.
- Every pin stays on its side and in its order, with the same 286 signal pins at the same pitch. The windows moved with the new floorplan. The west and east pins moved 45.36 um south, the north pins 89.76 um west and the south pins 225.12 um west (table Pins).
- The two equivalence-table SRAMs now stand side by side on the south edge, from x = 2100.42 um to 2614.18 um and east of the test pins. In release 1.1 they stood one above the other in the south-east. The abstract still obstructs Metal1 to TopMetal1 over the whole block, so the chip sees this change only in the south pins and in the short VSS stripe between the two SRAMs.
- The TopMetal1 stripes keep their width, pitch and first positions. Two fewer of each net cover the narrower core (45 each), and they end 90.72 um further south. The short VSS stripe is new (table Power). With the assumed TopMetal2 straps, each long stripe now has 17 crossings instead of 18, which gives 765 feed points on VDD and 766 on VSS, against 846 on each.
- The clock tree's latency to the registers is 0.14 to 0.21 ns shorter at the slow corner and 0.07 to 0.09 ns at the fast, and the models' delay from ``core_clk`` to ``s_axil_aclk`` is 0.12 ns shorter at the slow corner (section Clocks). A chip that balanced its tree to release 1.1's views must balance it again to these.
- Each scan chain holds 1,071 or 1,072 flops instead of 1,238 or 1,239, so a full shift takes 1,072 cycles instead of 1,239.
- The timing views, abstract and GDS of both databases are new, and those of release 1.1 do not fit the new outline.

Known misses
------------

These are open on the databases above, and the chip should plan around them:

- Our own equivalence proofs (``make equivalence``) run with the control rule off, so glitches on clocks and resets are not checked.
- The kit's extra DRC rules and density are not run, since both sign-off configurations leave them off, and the SRAMs are black boxes to DRC and LVS.
- The feed points and the TopMetal2 spacing rest on the assumed strap pitch above. No chip grid was drawn, and no view was tried in a chip-level integration or against flat timing at a top level.
- The netlist with supply pins has no ``VDD`` or ``VSS`` on the fill cells and antenna diodes, whose Liberty has none. The read-back of ``make views`` warned of these cells alone until its message limit.
- The clock report, the scan flush and the proof of the routed netlist against the synthesized one were run on the 145 MHz database only. The 150 MHz database's tree and chains are compared with it through the DEF files (sections Clocks and Scan).

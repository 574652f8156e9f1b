Rubavu-SDD integration notes
============================

``rubavu_sdd`` is delivered as one hard block of 3465.6 um by 1723.68 um, with its long edges north and south. It uses Metal1 to Metal5 for signals and TopMetal1 for its power grid, and draws nothing on TopMetal2, which is left to the chip. This note gives what the chip must provide around the block: supplies, clocks, resets, scan and the placement of the pins. The ports and registers themselves are specified in the Rubavu-SDD interface specification, and version 2's registers in its section Version 2.

Every figure below names the layout and run that gave it. The figures are from the work of release 1.3 with the mends of the reset and status faults at the ports (run record Reset and status faults). Its base layout holds release 1.2's RTL with those mends (commit db9000c) in release 1.2's outline, with spare cells so that a later change can be made in metal. The 150 MHz database is made from the base by timing ECO, and version 2 of each by a metal-only ECO, all four built by ``make`` and its ECO targets. The section Changes from release 1.2 lists what moved for the chip.

The four databases
------------------

Four databases are delivered, version 1 and version 2 of the function, each at 145 MHz and at 150 MHz:

================== ======== ============================= ====================== ========================== ========================== ==========================================
Database           Period   Results                       Views                  Setup slack                Hold slack                 Made by
================== ======== ============================= ====================== ========================== ========================== ==========================================
145 MHz            6.896 ns ``build/flow/results``        ``build/views/145``    +0.261 ns                  +0.038 ns                  ``make``, the base
150 MHz            6.666 ns ``build/flow/results_150``    ``build/views/150``    +0.092 ns                  +0.062 ns                  ``make eco``, from the 145 MHz database
145 MHz, version 2 6.896 ns ``build/flow/results_v2``     ``build/views/145_v2`` +0.258 ns                  +0.038 ns                  ``make eco-v2``, from the 145 MHz database
150 MHz, version 2 6.666 ns ``build/flow/results_150_v2`` ``build/views/150_v2`` +0.091 ns                  +0.062 ns                  ``make eco-v2``, from the 150 MHz database
================== ======== ============================= ====================== ========================== ========================== ==========================================

The slack is sign-off's worst over both modes and the slow, typical and fast corners, at each database's own period, from the whole sign-off of that database with ``--record`` (run record Reset and status faults). All four sign-offs gave SIGNOFF PASS.

All four databases have the same outline, pins, macros, power grid and clock tree, so any one of them fits the same place in the chip. The 288 spare flops are sinks of that tree in all four. The 150 MHz database differs from the base in the 13 cells below. Each version-2 database differs from its start only in metal and vias. No cell is added, removed, resized or moved, and the base layers and the fill are its start's (specification, Metal-only change to version 2). ``make eco-v2`` compared every other net's wiring, every component and every pin of each version-2 database with its start's DEF and found no other difference. Sign-off's frozen check of the 150 MHz database against the base found no change to its logic, ports, pins, pin order, outline or clock tree.

The 145 MHz database ships first. The 150 MHz database is made from a copy of it by timing ECO (specification, Timing ECO to 150 MHz). At 6.666 ns the ECO's own extraction read -0.046 ns of setup on the copy, with eight ends of the region engine and two of the moment reducer under its setup margin of 0.06 ns, and two outputs of the control port, ``s_axil_rdata[17]`` and ``s_axil_rvalid``, under its hold margin of 0.06 ns. Its one round resized eleven cells, moved two of them by a site or a row, and added two hold delay cells before the output buffers of those outputs. It left every spare and every clock net as they were (``make eco``, run record Reset and status faults). The instance names are those of the ECO's round logs, the cells and places those of the two databases (the place in um from the die's south-west corner):

====================== ======================== ======================== =============================
Instance               145 MHz                  150 MHz                  Place in the 150 MHz database
====================== ======================== ======================== =============================
``eco_hold_r0_158163`` none                     ``sg13g2_dlygate4sd1_1`` (2182.08, 1183.14)
``eco_hold_r0_258164`` none                     ``sg13g2_dlygate4sd1_1`` (2493.60, 1704.78)
``_124303_``           ``sg13g2_nand2b_2``      ``sg13g2_nand2b_1``      (2268.96, 1500.66)
``_243373_``           ``sg13g2_or4_2``         ``sg13g2_or4_1``         (2595.36, 960.12)
``_243578_``           ``sg13g2_a21oi_2``       ``sg13g2_a21oi_1``       (2490.72, 918.54)
``_243630_``           ``sg13g2_and4_2``        ``sg13g2_and4_1``        (2481.60, 914.76)
``fanout41982``        ``sg13g2_buf_2``         ``sg13g2_buf_4``         (2142.24, 899.64)
``fanout42105``        ``sg13g2_buf_2``         ``sg13g2_buf_4``         (2182.56, 824.04)
``fanout42131``        ``sg13g2_buf_2``         ``sg13g2_buf_4``         (2273.28, 816.48), moved 0.48
``fanout42135``        ``sg13g2_buf_2``         ``sg13g2_buf_4``         (2197.44, 820.26)
``rebuffer39861``      ``sg13g2_inv_4``         ``sg13g2_inv_1``         (2347.20, 895.86)
``rebuffer40773``      ``sg13g2_buf_2``         ``sg13g2_buf_4``         (2682.24, 941.22)
``rebuffer49614``      ``sg13g2_inv_2``         ``sg13g2_inv_4``         (2503.20, 929.88), moved 13.7
====================== ======================== ======================== =============================

The ECO counts 15 touches of the 6,546 it may make (2 added, 11 resized, 2 moved), and so does sign-off's frozen check of the 150 MHz database (``eco_touched_cells``), which found no change to its logic, ports, pins, pin order, outline or clock tree.

Pins
----

All signal pins sit on the die edge, on Metal2 on the north and south edges and on Metal3 on the east and west edges. The positions are the pin centres in the DEF of the 145 MHz database, measured from the die's south-west corner. Sign-off's frozen check of the 150 MHz database and ``make eco-v2``'s comparison of each version-2 database with its start found every pin, the supply pins included, in the same place and with the same shape:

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

A chip grid with a coarser pitch, or one shifted against these positions, must be checked again with its own feed points. The feed points are generated from the routed DEF by ``scripts/power_sources.py`` into ``signoff/power_sources.toml``, which all four sign-off configurations include, and the strap width, pitch and positions above are the script's defaults. The stripes in the DEF of the 145 MHz database of this release are release 1.2's, so the points are the same.

TopMetal2 spacing
~~~~~~~~~~~~~~~~~

The kit's rule TM2.bR asks for 5 um between two TopMetal2 lines where one of them is wider than 5 um and they run side by side for over 50 um. It binds the chip's straps and rings over and around the block, because every strap is wider than 5 um and crosses the whole block. With the straps above, neighbouring VDD and VSS straps are 40 um apart. The block itself has no TopMetal2 shape, so the chip has only its own straps to measure against the rule. ``scripts/check_topmetal2.py`` found none on the GDS of the 145 MHz version 2 (the project's checks of ``make signoff``), and sign-off measured no TopMetal2 wire on the 145 and 150 MHz databases.

IR drop
~~~~~~~

The specification allows a static drop of 3% on each rail, and the drops of the chip's grid and of the block add. We judge the block's share from the TopMetal2 crossings down to the cells, with every feed point held at the ideal supply. The power is that of the testbench's workload run at the typical corner.

======== ======== ================ ================ ==========================================
Database Power    VDD              VSS              Run
======== ======== ================ ================ ==========================================
145 MHz  111.7 mW 0.077% (0.93 mV) 0.078% (0.94 mV) sign-off of the database with ``--record``
150 MHz  115.6 mW 0.080% (0.96 mV) 0.081% (0.97 mV) sign-off of the database with ``--record``
======== ======== ================ ================ ==========================================

We claim for the block 0.1% of each rail, which covers both version-1 databases, and leave the rest of the 3% to the chip's grid down to the crossings. Release 1.2 claimed the same 0.1% against drops of 0.082% to 0.087%. The worst drop sits at about (2613, 1236) um from the die's south-west corner on VDD, at a clock buffer, and at about (953, 923) um on VSS, on both databases. The version-2 sign-offs give their own figures in the run record Reset and status faults.

Clocks
------

================== ===== ========================================================================================
Port               Side  Connection
================== ===== ========================================================================================
``core_clk``       north core clock from the chip's clock tree, 6.896 ns (145 MHz) or 6.666 ns (150 MHz), 20 ns in shift
``s_axil_aclk``    north output, core_clk divided by two inside the block, for the AXI4-Lite master
================== ===== ========================================================================================

Inside the block a clock gate passes every second core_clk pulse. The divided clock, ``axi_clk`` in the constraints, shares the core tree and is synchronous to core_clk, at 13.792 ns or 13.332 ns. It leaves the block on ``s_axil_aclk``, where the constraints define it again as the forwarded clock ``axi_clk_fwd``. The control port is timed against that output, so the AXI4-Lite master must run on ``s_axil_aclk`` and not on a divider of its own. Its rising edge follows the divider's, and either phase against core_clk is valid, because the divider's toggle has no reset. The clock keeps running through both resets, since the master's reset is released on it.

The models of the 145 MHz database give the delay from ``core_clk`` to ``s_axil_aclk`` at their smallest input slew and load as 2.586 ns at the slow corner, 1.640 ns at the typical and 1.100 ns at the fast (``make views`` of these databases). Those of the 150 MHz database give the same. The models of the two version-2 databases differ from their start's by at most 0.002 ns. Release 1.3's first layout gave 2.399, 1.533 and 1.036 ns, and release 1.2's 2.229, 1.422 and 0.961 ns. The tree's latency to the register clock pins is:

=================== ====== ========== ========== ========== ==========
Group               pins   slow mean  slow range fast mean  fast range
=================== ====== ========== ========== ========== ==========
core_clk flops      17,278 2.010      0.206      0.873      0.087
core_clk SRAMs      19     1.833      0.108      0.800      0.051
axi_clk flops       167    2.058      0.073      0.899      0.033
=================== ====== ========== ========== ========== ==========

These are in ns, from ``make clock-report STAGE=6_final`` on the 145 MHz database. The flop pins include the 288 spare flops, 282 on core_clk and 6 on axi_clk, and the 13 copies of the core reset's last stage. The mean latency is 0.16 to 0.20 ns longer at the slow corner than on release 1.3's first layout and 0.06 to 0.08 ns at the fast; in release 1.2 the tree reached 16,984 and 161 flop pins, with a mean latency 0.22 to 0.28 ns shorter at the slow corner than here. The 150 MHz database has the same tree, because the ECO holds the clock nets: its clock report gives the same figures, and sign-off's frozen check of it found no change to the tree. The patch of version 2 changes no clock net. The clock report of the 145 MHz version 2 (``make clock-report`` on its final stage) gives every group's mean within 0.004 ns and its range within 0.007 ns of the figures above.

Resets
------

================== ===== ========================================================================
Port               Side  Connection
================== ===== ========================================================================
``core_rst_n``     north core reset, active low, asynchronous to the block
``s_axil_aresetn`` north control reset, active low, released on ``s_axil_aclk`` by the master's reset logic
================== ===== ========================================================================

Both reset pins pass a two-flop synchronizer inside the block, so the chip needs no synchronizer of its own. A change at a pin acts at its domain's third clock edge. The stream ports go low one edge earlier, where the core first sees the reset, at the second core_clk edge after ``core_rst_n`` falls or the second axi_clk edge after ``s_axil_aresetn`` falls: ``s_axis_tready`` for either reset, and ``m_axis_tvalid``, ``m_axis_tlast`` and ``m_axis_tuser`` for the core reset. So no beat transfers into flops that the reset then clears, and no tile's last beat is taken once the core has seen a control reset. The minimum lengths are:

======================== ============== =========== ===========
Reset                    Cycles         145 MHz     150 MHz
======================== ============== =========== ===========
``core_rst_n`` alone     4 core_clk     27.6 ns     26.7 ns
``s_axil_aresetn`` alone 4 axi_clk      55.2 ns     53.3 ns
both together            4 axi_clk      55.2 ns     53.3 ns
======================== ============== =========== ===========

The core reset alone clears the data path, the event bits and the counters. The input stops taking beats, a tile in flight and any output in progress are lost, and the output stream can end without ``tlast``, while the control port keeps working. The control reset alone returns the AXI4-Lite slave and the registers to their reset values. ``CTRL.ENABLE`` goes to 0, so the input pauses, a running tile completes, and no new tile starts until the reset is released. The interface specification (Resets) gives exactly what each reset does and when each output settles. ``STATUS.BUSY`` stays 1 until the summary beat of the last tile has been accepted, so software that polls it before a core reset or before it stops its DMA loses no beat. Both reset pins are timed as asynchronous inputs with a bound of one core_clk period and no hold check. Inside the block the assertion of each synchronized reset is timed like data in func mode, from the synchronizer through the flops' clear arcs to every receiver that must see it before its next capture edge, the output ports among them (specification, Clocks, resets and modes).

Scan
----

The version-1 databases contain 16 scan chains of 1,072 to 1,073 flops, 17,157 flops in all, with every flop of the design on a chain and no spare flop on any (``make check-floorplan`` on the 145 MHz database). The scan flush of ``make netlist-checks`` shifted through every chain of the 145 MHz and the 150 MHz netlists without a mismatch. The 150 MHz ECO adds no flop and keeps the chains (specification, Timing ECO to 150 MHz). Version 2 puts five more flops on three chains (section Version 2). The ports are at the south edge, just east of its centre:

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

Every budget counts from the mean clock arrival at the block's registers. The delays outside the block stay the same in ns at both frequencies, so the raise to 150 MHz takes its 0.23 ns (0.46 ns on the control port) from the paths inside. The time inside is the period less the delay outside, before the clock uncertainty of 0.2 ns for setup (0.05 ns for hold) comes off it. The minimum delay outside is 0 ns everywhere. Version 2 has the same budgets.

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

Spare cells
-----------

Every database carries 2,736 spare cells, so that a later change to the function can be made in metal alone. They stand in 144 islands of 19 cells on a grid of 178.2 x 188.2 um over the standard-cell area, clear of the macros, their keep-outs and the channel mouths, with further islands in the tile-buffer, partial-sum and RS channels (specification, Spare cells). The farthest point of logic lies 169 um from its nearest island, measured on a 10 um raster, and the spares take 41,543 um2, 1.70% of the placed standard-cell area (island check of the 145 MHz database in ``make own-checks``).

Each island holds two scan flops with asynchronous reset (``sg13g2_sdfrbpq_1``), two each of ``nand2_1``, ``nor2_1``, ``inv_1`` and the hold delay cell ``dlygate4sd1_1``, one each of ``and2_1``, ``or2_1``, ``a21oi_1``, ``o21ai_1``, ``mux2_1``, ``xor2_1`` and ``buf_2``, and a ``tiehi`` and a ``tielo`` cell. A spare is named after the column and row of its island, as ``spare_C_R_KIND_I`` (for example ``spare_7_4_nand2_0``), and the island's tie nets are ``spare_C_R_hi`` and ``spare_C_R_lo``.

An unused spare has every input tied and its output open. Each flop's ``RESET_B`` is on the island's high net, and every other input, the flops' ``D``, ``SCD`` and ``SCE`` included, is on its low net. The flops' clock pins are on leaf nets of the clock tree. They are on core_clk except in the six islands around the control registers at about (1405, 1108) um, where the first flop is on axi_clk (DEF of the 145 MHz database). In the version-1 databases the spare flops are on no scan chain, and no spare takes part in the function. The spares add leakage and the flops' clock pins add load to the tree, which is why the tree has more buffers than in release 1.2.

A later change is made in metal by ``make eco-v2``, the way version 2 was made (specification, Metal-only change to version 2). The changed RTL is synthesized with the island kinds alone, and its new logic is mapped onto free spares near the loads. The used spares' ties are cut, each new flop is stitched into the scan chain next to its sibling, and only the changed nets are routed again, with every other net's wiring held. No cell is added, removed, resized or moved, so only the metal and via masks change. Version 2 used 144 of the spares on each database, which leaves 2,592 free for the next change, 283 flops among them and 4 of those on axi_clk.

After such a change the block's outline, pins, power grid and clock tree stay as they were, and so do the abstract's pins, shapes and obstructions. The chip's floorplan, its straps and its routing to the pins therefore need nothing. The abstract's antenna figures can change on an input pin whose net the change extends, so the chip's antenna check is run again with the new abstract; version 2 hangs its new loads of port nets behind the ports' buffers and changed none. The timing views change, since the netlist, the SPEF and the model's arcs through the changed logic are new, so the chip's timing must be run again with the new views. The GDS changes in its metal and via layers, so the chip's DRC and LVS must be run again on the merged GDS and the metal masks made from it.

Version 2
---------

Version 2 adds one event to the function. EVENTS bit 4, DEFECT_FOUND, is set when a tile's summary beat is accepted with its ``regions`` field at 1 or more, in the same cycle as that tile's TILE_DONE. It is write-1-to-clear like bits 0 to 3, lives in the core domain and is cleared by a core reset. Bit 4 of IRQ_ENABLE enables it into ``irq``. ID reads 0x5344_02nn, which is 0x5344_0204 with the block's four lanes against version 1's 0x5344_0104, so software tells the two apart by ID bits 15:8. The interface specification (Version 2) gives the exact behaviour. Every port, pin, stream format, schedule, reset behaviour and port budget is version 1's, so the chip connects version 2 as it connects version 1.

In the layout, version 2 is five new registers on spare flops beside their version-1 siblings and 139 spare gates on each database, 92 of them repeaters (run record Reset and status faults). The new registers are ``u_output.event_defect_found`` and ``u_regs.events[4]``, ``event_arrived[4]``, ``irq_enable[4]`` and ``clear_mask[4]``, and the registers whose next state changes are ``u_regs.irq`` and ``u_regs.s_axil_rdata[4]``, ``[8]`` and ``[9]``, which drive the ports of those names. Each new flop is on its sibling's clock and reset.

The five new flops are stitched into the chains next to their siblings, so three chains grow (from ``make netlist-checks`` of the version-2 databases):

=================================== =========== ===========
Chain                               Version 1   Version 2
=================================== =========== ===========
``scan_in[6]`` to ``scan_out[6]``   1,073 flops 1,075 flops
``scan_in[7]`` to ``scan_out[7]``   1,072 flops 1,074 flops
``scan_in[10]`` to ``scan_out[10]`` 1,072 flops 1,073 flops
=================================== =========== ===========

These are the lengths that the scan flush of ``make netlist-checks`` shifted through on both version-2 databases, without a mismatch. The other 13 chains keep their lengths, and version 2 holds 17,162 scan flops against 17,157. A full shift takes 1,075 cycles instead of 1,073, and test patterns must come from version 2's netlist. The new defect flop's scan input is reached through a spare and2 with both inputs joined, which the mapping used as a repeater.

A chip that uses DEFECT_FOUND takes the version-2 database of its clock, and a chip that has no use for it may stay on version 1, which stays delivered. The 145 MHz version 2 is made from the 145 MHz database and the 150 MHz version 2 from the 150 MHz database. A chip whose base masks were made from a version-1 database can therefore move to the version 2 of the same period with new metal and via masks alone. The two version-2 databases differ from each other in the timing ECO's 13 cells, as the version-1 ones do.

Timing views
------------

``make views`` writes the views of each database into its folder under ``build/views`` (table The four databases), never committed: the GDS, a LEF abstract with ``VDD`` and ``VSS`` on TopMetal1, a Liberty model and a SPEF at the slow, typical and fast corners, the SDC of each mode at the database's period, and the netlist with and without supply pins. Each corner's SPEF and SDC come from a session of their own, with only that corner's Liberty loaded, and its model from one more session, so no model carries another corner's delays. The model session reads the constraints without the ports' driving cells, because the model would otherwise count the driver of ``core_clk`` into every arc. The SDC views keep the driving cells. The SPEF is the nominal extraction with the capacitance 12% higher at the slow corner and 12% lower at the fast one, as sign-off reads its corners. The model counts from the clock port with no source latency. OpenROAD read every view back into a fresh session and timed it against its SPEF (``make views`` of release 1.3):

================== ========== ========= ========== =========
Database           slow setup slow hold fast setup fast hold
================== ========== ========= ========== =========
145 MHz            +0.184 ns  +0.165 ns +1.213 ns  +0.007 ns
150 MHz            +0.062 ns  +0.209 ns +0.983 ns  +0.035 ns
145 MHz, version 2 +0.182 ns  +0.164 ns +1.211 ns  +0.007 ns
150 MHz, version 2 +0.061 ns  +0.209 ns +0.982 ns  +0.034 ns
================== ========== ========= ========== =========

The 145 MHz views are timed at 6.896 ns and the 150 MHz views at 6.666 ns, and each version 2 at its start's period. Every read-back found an abstract of 3465.60 x 1723.68 um with 286 signal pins, the same number as the model's pins and the netlist's signal ports. The read-back extracts with the router's rules, which read the region engine's setup paths up to 0.072 ns worse than sign-off on release 1.3's first 150 MHz database (run record Flow and sign-off timing), so the views' setup lies below sign-off's (table The four databases). The read-back's fast hold is also below sign-off's, by 0.027 to 0.031 ns on the version-1 databases, and that difference was not traced. Sign-off, which extracts the layout with its own tool, is the reference for all four.

The abstracts of the four databases are the same, pin by pin with their shapes and antenna figures, and in their obstructions (compared by parsing the four LEF files). The four sets of views carry the same cell and library names and are told apart by their folder, by the period in their SDC files (``create_clock -period 6.8960`` or ``6.6660``), and for version 2 by the netlist and the model.

The corners are slow 1.08 V and 125 C, typical 1.2 V and 25 C, and fast 1.32 V and -40 C (the SRAMs' fast view is at -55 C).

Changes from release 1.2
------------------------

These databases keep release 1.2's outline, pins and power grid, add spare cells to the layout and mend the reset and status faults at the ports, so the chip's floorplan stays as it was:

- The block is 3465.6 x 1723.68 um as in release 1.2, with the same 286 signal pins in the same places (table Pins, from the DEF of the 145 MHz database) and the same TopMetal1 stripes and feed points (table Power).
- The stream ports go quiet at the reset warnings, one edge earlier than before, and ``STATUS.BUSY`` stays 1 while the trailer is pending (section Resets). The core reset comes in one copy for each unit, 12 more flops, all on the scan chains.
- The layout holds 2,736 spare cells in 144 islands inside the same core (section Spare cells). With them the starting utilization is 62.82% against 62.0% (``make check-floorplan`` on the 145 MHz database).
- The clock tree has 4,226 buffers against release 1.2's 3,949, mostly because the 288 spare flops are sinks of it. The models' delay from ``core_clk`` to ``s_axil_aclk`` at the slow corner is 2.586 ns against 2.229 ns (section Clocks). A chip that balanced its tree to release 1.2's views must balance it again to these.
- The power at the testbench's workload is 111.7 mW at 145 MHz against 107.3 mW, and 115.6 mW at 150 MHz against 111.0 mW (table IR drop).
- The timing ECO to 150 MHz touches 13 cells (section The four databases).
- Version 2 is new. Its ID and event registers differ, and three of its scan chains hold five more flops (section Version 2).
- The timing views, abstract and GDS of all four databases are new.

Known misses
------------

These are open on the databases above, and the chip should plan around them:

- The AXI4-Lite slave's ready and valid outputs fall at the edge where the control reset acts, one axi_clk edge after the core sees it, so a beat that the master offers at that edge can be taken and is then lost with the slave's state. The master shares ``s_axil_aresetn`` and abandons its transfers at the same reset.
- The equivalence of version 2 rests in part on random simulation. Our own proofs show the patched RTL equal to its synthesis with the island kinds alone, and the frozen synthesized netlist with the patch equal to each routed version-2 netlist. The link between the two netlists is proved for every register but the reduce unit's group terms, whose upper bits stayed undecided, so it rests on sign-off's RTL check, which runs what it cannot prove as random simulation (run record Release 1.3, Equivalence).
- Sign-off's RTL check of the version-1 databases leaves 1,393 of 56,236 compare points to 20,000 random cycles. Our own equivalence proofs (``make equivalence`` and ``make equivalence-v2``) run with the control rule off, so glitches on clocks and resets are not checked.
- The kit's extra DRC rules and density are not run, since every sign-off configuration leaves them off, and the SRAMs are black boxes to DRC and LVS.
- The power leaves glitch power out, because sign-off's activity comes from a run without cell delays.
- The feed points and the TopMetal2 spacing rest on the assumed strap pitch above. No chip grid was drawn, and no view was tried in a chip-level integration or against flat timing at a top level.
- The read-back of the views reads fast hold 0.025 to 0.028 ns below sign-off on the version-1 databases, and the cause was not traced (section Timing views).
- The netlist with supply pins has no ``VDD`` or ``VSS`` on the fill cells and antenna diodes, whose Liberty has none. The read-back of ``make views`` warned of these cells alone until its message limit.

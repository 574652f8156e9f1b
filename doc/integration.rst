Rubavu-SDD integration notes
============================

``rubavu_sdd`` is delivered as one hard block of 3470.88 um by 1727.46 um, with its long edges north and south. It uses Metal1 to Metal5 for signals and TopMetal1 for its power grid, and draws nothing on TopMetal2, which is left to the chip. This note gives what the chip must provide around the block: supplies, clocks, resets, scan and the placement of the pins. The ports and registers themselves are specified in the Rubavu-SDD interface specification.

Power
-----

The block has one supply pair, ``VDD`` (1.2 V nominal) and ``VSS``. Both pins are the block's TopMetal1 stripes, which run north-south over the whole core, SRAMs included:

============ ========= ============================== ===========================================
Net          Stripes   Centres (x, from the die's     Extent
                       west edge)
============ ========= ============================== ===========================================
``VDD``      45        91.72 um + n x 75.6 um         y = 15 um to 1712.6 um
``VSS``      45        53.92 um + n x 75.6 um         y = 15 um to 1712.6 um
============ ========= ============================== ===========================================

Every stripe is 2.2 um wide, so a VDD and a VSS stripe sit 37.8 um apart and each net repeats every 75.6 um. The SRAMs' own ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins are joined to these nets inside the block, so the chip connects nothing to the macros.

The chip feeds the block from TopMetal2 straps that run east-west over it and drop onto the stripes with TopVia2 wherever a strap crosses a stripe of its own net. We assume straps 10 um wide, with one VDD and one VSS strap in every 100 um of height. Over the block the VDD straps are centred at y = 25 um + n x 100 um and the VSS straps at y = 75 um + n x 100 um, which gives 17 crossings on each stripe and 765 feed points on each net. The straps of the two nets are then 40 um apart, well clear of the kit's wide-line spacing on TopMetal2 (5 um where a line is wider than 5 um and runs beside another for over 50 um). A chip grid with a coarser pitch, or one shifted against these positions, must be checked again with its own feed points.

The specification allows a static drop of 3% on each rail. We judge the block's share from the TopMetal2 crossings down to the cells, with every feed point held at the ideal supply. The drop in the chip's own grid, down to those crossings, adds to it and has to fit in the chip's budget.

The feed points are generated from the routed DEF by ``scripts/power_sources.py`` into ``signoff/power_sources.toml``, which the sign-off configuration includes. The strap width, pitch and positions above are the script's defaults.

Clocks and resets
-----------------

================== ===== ========================================================================================
Port               Side  Connection
================== ===== ========================================================================================
``core_clk``       north core clock from the chip's clock tree, 145 MHz (150 MHz after the raise), 20 ns in shift
``s_axil_aclk``    north core_clk divided by two inside the block, for the AXI4-Lite master
``core_rst_n``     north core reset, active low, asynchronous to the block
``s_axil_aresetn`` north control reset, active low, released on ``s_axil_aclk`` by the master's reset logic
================== ===== ========================================================================================

The control port is timed against ``s_axil_aclk`` as it leaves the block. The AXI4-Lite master must therefore run on that output, not on a divider of its own. The clock keeps running through both resets, because the master's reset is released on it.

Both reset pins pass a two-flop synchronizer inside the block, so the chip needs no synchronizer of its own. The minimum lengths are 4 core_clk cycles for ``core_rst_n`` alone and 4 axi_clk cycles (8 core_clk cycles) for ``s_axil_aresetn`` or for both together.

Scan
----

The block contains 16 scan chains of 1,106 to 1,109 flops (the layout of commit 9b96a38), with every flop on a chain. Their ports are at the south edge, near the centre:

============== ======================================================
Port           Shift setting
============== ======================================================
``test_mode``  1, bypasses the reset synchronizers and opens every clock gate
``scan_en``    1
``scan_in``    16 chain inputs, one per chain
``scan_out``   16 chain outputs, one per chain
============== ======================================================

In shift both reset pins must be held high. Shift is timed at 50 MHz. In functional operation ``test_mode`` and ``scan_en`` are tied low.

Pins
----

All signal pins sit on the die edge, on Metal2 on the north and south edges and on Metal3 on the east and west edges:

============ ============================================== =========================================
Edge         Ports                                          Position
============ ============================================== =========================================
west         ``s_axis_*`` (height-map input, 67 pins)       y = 779 um to 945 um
east         ``m_axis_*`` (result output, 68 pins)          y = 852 um to 1021 um
north        ``s_axil_*``, ``irq``, clock and reset pins    x = 1938 um to 2495 um
south        ``test_mode``, ``scan_en``, ``scan_*``         x = 2023 um to 2182 um
============ ============================================== =========================================

The input stream comes from the laser-profile front end to the west and the results leave east towards the report DMA. The east output budget (3.3 ns of the core_clk period outside the block) is larger than the west one (2.7 ns) for that reason.

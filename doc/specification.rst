Rubavu-SDD specification
========================

Rubavu-SDD finds surface defects in height maps from the laser-profile front end. Each 64x64 tile of 16-bit heights is fitted with a quadratic reference surface by iteratively reweighted least squares. The residual against that surface is then thresholded with hysteresis and labeled into connected defect regions, and the block streams a label for every pixel followed by the tile's region records. The block is one flat level in IHP SG13G2, named ``rubavu_sdd``. It is signed off at 145 MHz (6.896 ns) and then raised to 150 MHz (6.666 ns) by timing ECO on the routed database, so the RTL is pipelined for 6.666 ns from the start.

What is seen at the ports and registers is specified in the interface specification (Rubavu-SDD interface). This document covers the data flow, the arithmetic that the reference model and the RTL share bit for bit, the units and their interfaces, memories, clocks, resets, modes, schedule and floorplan.

Data flow
---------

A tile arrives on the west stream as 1024 beats of four samples. The tile loader writes each beat as one 64-bit word into the tile-buffer set that is loading, while the other set is processed. Processing takes four passes over the buffer, each reading ``LANES`` samples a cycle:

#. Pass 1 fits the surface with every weight equal to one.
#. Passes 2 and 3 fit it again, weighting each pixel with a Tukey biweight of its residual against the previous pass's surface.
#. Pass 4, the final pass, subtracts the pass-3 surface, classifies every pixel and hands the classes to the labeler.

In a fit pass each lane forms its pixel's weight ``w`` and weighted height ``w h``, the moment reducer forms the row moments from them into one 320-bit row record and writes it to the partial-sum memories, and the solver folds each row record into the normal equations while the pass is still running. After the last row the solver factorizes and solves the 6x6 system and broadcasts the coefficients. In the final pass the labeler streams eight provisional labels a beat out of the east port, and after the pass it emits the tile's trailer: a label map from provisional to final labels, the records of the reported regions, and a summary beat.

``LANES`` is 8 or 4 (a 64-sample row must split evenly, and the bank pairing assumes a power of two), and the RTL works at either. It is set to 4. The first synthesis gave 173,000 cells at eight lanes and 130,000 at four, against a planned 105,000, because the labeler came out at 67,000 cells where the plan had 17,000. At the first synthesis four lanes gave a 6.0 mm2 die (6.6 mm2 for the frozen netlist), where eight lanes would have needed 7.0 mm2 and missed the clock by about 2 ns after placement. The corrected size is in Floorplan. A pass takes ``P = 4096 / LANES`` issue cycles, 1,024 at four lanes.

Arithmetic
----------

This section is the contract between the reference model (``model/``) and the RTL. Every quantity is an integer, and every operation is exact unless a rounding is stated.

Pixels and coordinates
~~~~~~~~~~~~~~~~~~~~~~

Sample ``h(x, y)`` is an unsigned 16-bit height, with ``x`` the column and ``y`` the row, both 0 to 63. Beat ``b`` of a tile (0 to 1023) carries row ``y = b / 16`` and columns ``x = 4 (b mod 16) + i`` for sample ``i`` in bits ``16i+15:16i``.

Coordinates are centered and odd: ``xc = 2x - 63`` and ``yc = 2y - 63``, both in -63 to 63. Odd moments of the unweighted fit then vanish, which keeps the normal matrix well conditioned.

In each cycle of a pass the lanes take one group of ``LANES`` consecutive pixels of one row. Lane ``l`` of group ``g`` takes column ``x = LANES g + l``. Rows are taken in order 0 to 63 and groups in order within a row.

Surface and residual
~~~~~~~~~~~~~~~~~~~~

The surface is ``z = c0 + c1 xc + c2 yc + c3 xc^2 + c4 xc yc + c5 yc^2`` in height units. The lanes use the coefficients in fixed point, ``C_k``, which are 40-bit two's complement numbers with 20 fractional bits (Q19.20). The solver's conversion from its floating format to ``C_k`` rounds toward zero and saturates to -2^39 and 2^39 - 1.

Per row the shared row-surface stage forms

- ``A0(y) = C0 + C2 yc + C5 yc^2``
- ``A1(y) = C1 + C4 yc``
- ``A2 = C3``

and lane pixels use ``zq = A0 + A1 xc + A2 xc^2``, exact (it needs at most 54 bits). The residual is ``rq = h 2^20 - zq``, and its integer part is ``r = floor(rq / 2^20)``, saturated to the 18-bit range -131072 to 131071. Everything after this point uses ``r``.

Before the first fit of a tile the coefficients are all zero, so pass 1 sees ``r = h``. Pass 1 ignores the residual anyway.

Weights
~~~~~~~

Weights are in Q1.10, from 0 to 1024. In pass 1 every weight is 1024. In passes 2 and 3, with the tile's snapshot of the Tukey cutoff ``c`` (16 bits):

- if ``|r| >= c`` the weight is 0 (so a cutoff of 0 gives every pixel weight 0),
- otherwise, with ``K = floor(2^26 / c)`` computed once per tile, ``t = floor(|r| K / 2^16)`` (which is below 1024), ``u = floor(t^2 / 2^10)`` and ``w = floor((1024 - u)^2 / 2^10)``.

This is ``w = 1024 (1 - (r/c)^2)^2`` with truncation at each step.

Row moments and the row record
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For row ``y`` the lanes and the reducer form eight sums over its 64 pixels:

========= ========================= ======= ===========
Field     Sum over x                Width   Bits
========= ========================= ======= ===========
S0        ``w``                     17      16:0
S1        ``w xc``                  23      39:17
S2        ``w xc^2``                28      67:40
S3        ``w xc^3``                35      102:68
S4        ``w xc^4``                40      142:103
T0        ``w h``                   33      175:143
T1        ``w h xc``                39      214:176
T2        ``w h xc^2``              45      259:215
========= ========================= ======= ===========

All fields but S0 are two's complement. Bits 319:260 are zero. The widths hold the full-scale extremes (w = 1024 and h = 65535 everywhere), which the model checks. Partial-sum memory ``k`` (PS0 to PS4) holds record bits ``64k+63:64k`` of row ``y`` at address ``y``.

Folded sums and the normal equations
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The solver folds each row record into 21 signed 64-bit accumulators, cleared at the start of each fit pass:

- ``M(a, b) = sum over y of yc^b S_a(y)`` for ``a + b <= 4`` (15 sums),
- ``R(a, b) = sum over y of yc^b T_a(y)`` for ``a + b <= 2`` (6 sums).

None needs more than 51 bits, which the model checks on full-scale tiles. With the basis exponents ``(a, b)`` of ``phi0 = 1`` (0,0), ``phi1 = xc`` (1,0), ``phi2 = yc`` (0,1), ``phi3 = xc^2`` (2,0), ``phi4 = xc yc`` (1,1) and ``phi5 = yc^2`` (0,2), the normal equations are ``N c = v`` with ``N_ij = M(a_i + a_j, b_i + b_j)`` and ``v_i = R(a_i, b_i)``. The weights' scale of 1024 cancels.

The solver's floating format, its LDL^T factorization, substitution and conversion are specified in the solver's own section (Rubavu-SDD specification, Solver), and the model implements them bit for bit. The 21 sums are exact and need at most 50 bits.

Singular systems
~~~~~~~~~~~~~~~~

A pass whose normal matrix is singular or nearly so keeps the previous pass's coefficients. The test is a relative pivot threshold, defined in the solver section: a pivot ``D_j`` that is not positive, or is below ``2^-20 N_jj``, marks the pass as fallen back. The solve then takes the same number of cycles, its coefficients are not used, and the tile's fit-fallback flag is set (it appears in the summary beat, and raises the fit-fallback event). Examples are a cutoff that excludes every pixel (N is all zero) and a step edge whose weighted pixels lie in two columns of equal ``|xc|`` (N has rank 5). Pass 1 always sees the same nonsingular unweighted matrix.

Classification
~~~~~~~~~~~~~~

In the final pass each pixel is classified against the tile's snapshot of four 16-bit thresholds:

- pit weak ``-r >= DEPTH_WEAK``, pit strong ``-r >= DEPTH_STRONG``,
- bump weak ``r >= HEIGHT_WEAK``, bump strong ``r >= HEIGHT_STRONG``.

A pixel is a defect pixel if any of the four holds, and strong if either strong test holds.

Provisional labels
~~~~~~~~~~~~~~~~~~

Provisional labels are assigned in raster order (rows in order, columns left to right), each from what has been seen so far, and are 8 bits. A label counter starts at 0 for each tile. For a defect pixel at ``(x, y)``:

#. if ``x > 0`` and ``(x-1, y)`` is a defect pixel, it takes the label of ``(x-1, y)``,
#. otherwise, if ``y > 0``, ``(x, y-1)`` is a defect pixel and its label is not 0, it takes that label,
#. otherwise, if the counter is below 255, the counter is incremented and the pixel takes the new value,
#. otherwise the pixel takes label 0 and the tile's label-overflow flag is set.

A pixel that is not a defect pixel has label 0. Labels are never reused within a tile. Two labels are equivalent when some defect pixel with a nonzero label lies directly below a defect pixel with another nonzero label, and equivalence is transitive. Regions are the resulting classes of labels (4-connected). Pixels with label 0 belong to no region.

Region statistics and records
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each region keeps its area (pixel count), bounding box, a pit flag (some pixel is pit weak or pit strong), a bump flag, a strong flag and its peak: the value of ``r`` with the largest magnitude over its pixels, the positive one where two have equal magnitude. A region is reported only if it is strong. Reported regions get final labels 1 to N in the order of their smallest provisional label. The label map gives, for each provisional label 1 to 255, the final label of its region, or 0 if the label was never used or its region is not reported.

The formats of the label beats, the trailer and the summary beat are in the interface specification.

Units
-----

============================ ========================================================== ===================
Module                       Function                                                   Macros
============================ ========================================================== ===================
``sdd_tile_loader``          stream framing, one 64-bit word a beat, tile hand-over
``sdd_tile_store``           two sets of four tile buffers, capture registers, bank mux TB x8
``sdd_row_surface``          ``A0``, ``A1``, ``A2`` for the row being read
``sdd_lane`` x LANES         residual, Tukey weight, moments, final classification
``sdd_moment_reduce``        sum over lanes and over a row, row-record write and read   PS x5
``sdd_solver``               fold, LDL^T factorization, substitution, conversion
``sdd_sequencer``            passes, buffer swap, configuration snapshot, read issue
``sdd_labeler``              runs, open regions, union-find, region statistics, trailer EQ x2, RS x4
``sdd_output``               east stream register slice and label-beat count
``sdd_axil_regs``            AXI4-Lite slave, registers, sticky events, interrupt
``sdd_clock_divider``        axi_clk from core_clk through a clock gate
``sdd_reset_sync``           reset synchronizer with test bypass
``sdd_clock_gate``           wrapper around ``sg13g2_slgcp_1``
``sdd_sram_*``               wrappers around the four kit SRAM types
============================ ========================================================== ===================

Shared constants and the pass tag live in the package ``sdd_pkg``. The top instance names are ``u_clock_divider``, ``u_core_reset_sync``, ``u_control_reset_sync``, ``u_loader``, ``u_tile_store``, ``u_row_surface``, ``g_lane[i].u_lane``, ``u_reduce``, ``u_solver``, ``u_sequencer``, ``u_labeler``, ``u_output`` and ``u_regs``. Inside ``sdd_clock_divider`` the gate is ``u_gate`` and its kit cell ``u_icg``, so the generated clock ``axi_clk`` is created on ``u_clock_divider.u_gate.u_icg/GCLK``. Synthesis flattens the hierarchy and keeps each instance path as one name with dots, which the constraints must use.

Each unit gates its own clock with an ``sdd_clock_gate`` while it is idle, and every register bank with an enable is written so that synthesis can gate it. The test enable of every gate is ``test_mode`` or ``scan_en``.

Unit interfaces
~~~~~~~~~~~~~~~

All units but ``sdd_axil_regs`` run on ``core_clk`` and take their own copy of the synchronized core reset ``core_rst_n_sync`` (Clocks, resets and modes). The pass tag that travels with every group of pixels is ``sdd_pkg::pixel_tag_t``: the pass (1 to 4), the row ``y``, the group ``g`` within the row, and flags for the last group of a row and the last group of a pass.

Loader to sequencer. The loader raises ``tile_waiting`` once beats 0 to 1022 of a tile are stored and holds the last beat back (``s_axis_tready`` low). The sequencer raises ``engine_free`` when the engine can take a tile. The loader then accepts the last beat, and if it carries ``tlast`` it pulses ``tile_loaded`` with the set it wrote. The sequencer drops ``engine_free`` on ``tile_loaded``.

Sequencer to tile store. The sequencer issues one read a cycle with ``read_valid``, ``read_set`` and ``read_tag``. After ``sdd_pkg::TB_READ_LATENCY`` cycles the tile store presents ``pixel_valid``, ``pixel_tag`` and ``pixel_data`` (``LANES`` samples, lane ``l`` in bits ``16l+15:16l``). ``sdd_row_surface`` sees the same issue and presents ``A0``, ``A1`` and ``A2`` for ``pixel_tag.y`` in the same cycle as ``pixel_valid``.

Lanes to reducer and labeler. Every lane has the same fixed latency. In passes 1 to 3 each lane presents ``w`` and ``w h`` with the tag, 7 cycles after ``pixel_valid``. The reducer sums the lanes with powers of each lane's offset from its group's centre and shifts the result to the centered column. In pass 4 each lane presents the pixel's class (defect, strong, pit, bump) and ``r``, 3 cycles after ``pixel_valid``.

Reducer to solver. After writing row ``y`` the reducer pulses ``row_written`` with ``y``, at least 8 cycles after the previous one. The solver reads row records back through the reducer's read port (``ps_read``, ``ps_read_row``; ``ps_read_valid`` and ``ps_read_record`` answer) and folds them. ``ps_read_valid`` comes 2 cycles after ``ps_read``, or 3 when the read meets one of the reducer's own writes, which have priority. The solver never issues reads in consecutive cycles.

Solver to lanes. The solver takes ``pass_start`` with the pass number, only while it is idle, and raises ``solve_done`` for one cycle, exactly 168 cycles after the pass's 64th ``row_written``, when ``C0`` to ``C5`` are updated (or kept, on a fallback). It also reports ``fallback`` for that pass and ``solve_cycles``. The row-surface stage presents ``A0``, ``A1`` and ``A2`` 4 cycles after the read issue, with the tile store's data.

Labeler. The labeler takes pass-4 classes with their tag and raises ``final_ready`` while it can take every read issued in the last 12 cycles and one more, and the sequencer issues a final-pass read only while ``final_ready`` is high. A read reaches the labeler's FIFO 9 cycles after its issue, inside the 12 cycles that ``final_ready`` counts, which is what lets the FIFO hold 16 groups and no more (labeler section). It gets ``tile_begin`` with the tile's number and its fit-fallback flag, which take effect with the tile's first group, and sends label and trailer beats to ``sdd_output`` over a valid and ready pair with ``tdata``, ``tuser`` and ``tlast``. Its design, its stalls and its trailer are in the labeler's own section (Rubavu-SDD specification, Labeler).

Output to sequencer. ``sdd_output`` pulses ``labels_done`` when the last label beat of a tile is accepted at the port. That pulse frees the engine.

Memories
--------

==================== =================================== ===== ================= ==================================================
Group                Kit macro                           Count Size (um)         Use
==================== =================================== ===== ================= ==================================================
Tile buffers (TB)    RM_IHPSG13_1P_256x64_c2_bm_bist     8     784.48 x 118.78   two sets of four banks; word ``w`` of row ``r`` in bank ``w mod 4`` at address ``4r + w/4``
Row partial sums     RM_IHPSG13_1P_64x64_c2_bm_bist      5     784.48 x 64.36    one 320-bit row record per row, all five at one address
Equivalence (EQ)     RM_IHPSG13_1P_256x16_c2_bm_bist     2     236.80 x 118.78   union-find parent and flags per label, one table per tile in flight
Region stats (RS)    RM_IHPSG13_1P_256x48_c2_bm_bist     4     596.48 x 118.78   two sets of two banks, one 96-bit record per label, ping-ponged
==================== =================================== ===== ================= ==================================================

At eight lanes a cycle reads words ``2j`` and ``2j+1`` of a row, from banks {0, 1} or {2, 3}. At four lanes it reads one word. Every macro's read data is captured in a register next to it, with no logic in between, because the slow corner's clock-to-output is 5.2 to 5.6 ns of the 6.666 ns cycle. ``A_DLY`` is tied high, the BIST inputs are tied off and the bit masks are all ones.

Clocks, resets and modes
------------------------

=============== ===================================================== ========= ===========
Clock           Source                                                func      shift
=============== ===================================================== ========= ===========
``core_clk``    port ``core_clk``                                     6.896 ns  20 ns
``axi_clk``     divide by 2, on ``u_clock_divider.u_gate.u_icg/GCLK`` 13.792 ns not defined
``axi_clk_fwd`` output port ``s_axil_aclk``, from ``axi_clk``         13.792 ns not defined
=============== ===================================================== ========= ===========

The divider is a clock gate whose enable toggles every core_clk cycle, so axi_clk shares the core tree and is synchronous to it. Its toggle flop has no reset, because the divider must run through every reset: the AXI4-Lite master's reset is released on ``s_axil_aclk``, so stopping that clock while both resets are asserted could keep both asserted forever. Either phase is valid. In ``shift`` mode the gate's test enable passes core_clk.

Both resets are active low and asserted and released synchronously. Each goes through ``sdd_reset_sync`` on its own clock: a two-flop synchronizer and one more flop, whose output drives the reset pins of that domain's flops. In the core that last flop comes in one copy for each unit and each lane, each with its own test bypass, so that each unit's reset tree starts beside the unit. The synchronizer's own output (``rst_n_ahead``) leads the domain's reset by one cycle. The stream ports' flops are cleared by these warnings: ``s_axis_tready`` by the core's and the control reset's, and ``m_axis_tvalid``, ``m_axis_tlast`` and ``m_axis_tuser`` by the core's. Each of them holds its D low until its unit's own reset is released, so its release is synchronous too. The ports therefore go low at the edge where the core first sees a reset, no beat transfers into flops that the reset then clears, and no tile's last beat is accepted once the core has seen a control reset, so no configuration snapshot is taken at the edge where the control registers are reset. A change at the pin reaches the domain's flops just after a clock edge of that domain, never inside another domain's capture window (an asynchronous assertion of the core reset would otherwise clear core flops that the control domain samples, at any point of its cycle). The minimum lengths are 4 core_clk cycles for ``core_rst_n`` and 4 axi_clk cycles (8 core_clk cycles) for ``s_axil_aresetn``. What each reset does alone is in the interface specification. In ``test_mode`` the synchronizers are bypassed.

The assertion is timed like data in ``func`` mode: the flow's repairs and the route check switch on the flops' clear and preset arcs and time each synchronizer's path through them to every receiver against its next capture edge, at the slow and fast corners (Timing sign-off). Three kinds of receiver are left out, because what they capture during a reset does not matter: a flop that the same synchronizer clears, since its own clear, which comes down the same tree whose release recovery times, holds it until the release; behind the core reset, a core_clk flop without a reset or a clock gate's latch, whose value is unknown after every core reset as after power-up (the four-state reset check starts them unknown); and a scan flop's scan data pin, which ``func`` mode does not select. The rest (flops of the other domain or without that reset, SRAM pins and output ports) must meet.

Events from the core (tile done, malformed tile, label overflow, fit fallback) set sticky bits in the core domain, which the control domain reads and clears with a one-shot command that core_clk edge-detects once. Register bits that the core samples are reset on an axi_clk edge, and no tile starts while the control reset is asserted.

The modes are ``func`` (``test_mode`` = 0, ``scan_en`` = 0) and ``shift`` (``test_mode`` = 1, ``scan_en`` = 1, resets held inactive). Every flop of the design is a scan flop on one of 16 chains of near-equal length, stitched by placement, beginning and ending within about 1 mm of the south test pins. No chain ends on a synchronizer's first stage. The spare flops (Floorplan, Spare cells) are on no chain.

Schedule and budgets
--------------------

With ``P = 4096 / LANES`` issue cycles a pass, the latency from a tile's last accepted beat to its first output beat is

    latency = T_start + 3 (P + D_fit) + 3 S + D_out

with ``T_start`` the buffer swap, ``D_fit`` the time from a pass's last read issue to its last row record, ``S`` the solve slot (last row record to coefficients in every lane) and ``D_out`` the time from the final pass's first read to the first output beat. In sustained operation a tile starts only once the previous tile's last label beat is accepted, so the interval is ``4 P + 3 (D_fit + S) + D_out + T_start``. The limits are ``12288 / LANES + 814`` cycles of latency and ``16384 / LANES + 802`` of interval (2,350 and 2,850 at eight lanes), and each solve must finish within 240 cycles. The interval limit is the tighter of the two for the solver: with ``D_fit`` = 24, ``T_start`` = 4 and ``D_out`` = 24 it allows ``S`` up to 234 cycles at eight lanes, so we budgeted 220.

The RTL has ``T_start`` = 2 (the last beat is accepted in cycle ``t``, and the first read and ``pass_start`` come in ``t+2``), ``D_fit`` = 16 and ``S`` = 168. The testbench measures at the ports:

=============================== ============ ============ ============
Figure (cycles)                 4 lanes      limit        8 lanes
=============================== ============ ============ ============
output offset (latency)         3,640        3,886        2,103
tile interval                   4,665        4,898        2,617
solve                           168          240          168
=============================== ============ ============ ============

Labeler stalls add to the interval of the tile that causes them. The labeler section bounds them by the label count, at 127 cycles at four lanes, against a margin of 233 cycles.

The offset is the same for every tile whose start does not wait for a control reset (interface specification, Resets). The loader holds a tile's last beat until the engine is free, the engine then runs a fixed schedule whose solve takes the same number of cycles whatever the data, and the first label beat is presented a fixed number of cycles after the final pass starts. Output back-pressure stalls the final pass and the labeler, and moves only the tiles behind it.

Floorplan
---------

The outline is a 2:1 rectangle with its long edges north and south. The floorplan script sizes the core to 62% utilization of the netlist that it reads, with its scan flops and macros. At the RTL freeze the core is pinned by ``FROZEN_CORE`` in the flow settings, and a netlist that sizes another core by more than a row or a site column then stops the floorplan. The spare cells are no part of the netlist, so they take no part in sizing the core or in that comparison, but the starting utilization counts them. Macros block Metal1 to Metal4, so signals cross them on Metal5, which runs east-west. The tile buffers sit in the west half in two sets of sandwiches around the lane array, the partial-sum memories in a column in the north-east beside the solver, and the RS and EQ macros in the south-east, each pair on a channel facing its pins. The loader is at the west pins, the output formatter at the east pins, the AXI4-Lite slave at the north center and the test pins at the south center. The floorplan script places every macro by query from the LEF sizes and the core.

The plan put the block at 105,000 cells, 17,000 of them in the labeler. The corrected plan is the synthesized netlist of the release 1.2 freeze at four lanes: 137,393 standard cells, 17,145 of them registers, and the 19 SRAMs. With the mends of the reset and status faults at the ports (commit db9000c) sign-off counts 138,442 standard cells, 17,157 of them registers. This is sign-off's count (``synth_cells``); the synthesis log counts 137,412 cells, the same cells with the 19 SRAMs. The difference from the plan is still mostly the labeler, whose region table and line take about 15,000 cells and whose unit synthesis gives 40,794 cells (labeler section, Area). Release 1.1's netlist had 163,579 standard cells, 26,186 more, most of them in the labeler's arm table, orphan stage and region line.

The die follows from that count. The 2.214 mm2 of cells (scan flops included) and 1.338 mm2 of macros at 62% need a core of 5.73 mm2, which at 2:1 is 3384.96 x 1693.44 um on the site and row grid (62.0% at the start, before the spare cells below). The 40 um routing corridors on the east and west sides and 15 um margins north and south give a die of 3465.6 x 1723.68 um, 5.97 mm2, inside the die goal of 6.75 mm2. Each macro has a 20 um keep-out on its three sides without pins. Cell rows stay 2.5 um off each pin edge and its corners, because the macro's NWell reaches 0.225 um past that edge and a facing row's NWell 0.39 um past the row, which would leave less than the 1.8 um of PWell that rule NW.b1 allows.

The floorplan of release 1.2 was planned again from the data flow for the smaller core, not scaled from release 1.1's:

- The tile-buffer channels are 130 um high and the gap between the two tile-buffer columns is 240 um. The tile-buffer and partial-sum channels take cells only to 20% of their area, like a mouth, because they hold only the capture registers, which go to the pins after global placement, and the buses on their way out. At 50% the placer filled them with other units' logic. The solver's cells carried 179 of the 602 nets where release 1.1's global route overflowed by 197 tracks, at the west column's east end of the north channel, and the label stage's 124 of the 353 nets across a partial-sum mouth in a trial layout of this core.
- Global placement keeps each unit's registers, with the logic that feeds only them, in a region of its own (``flow/place_regions.tcl``, found by query). The tile store keeps the gap between the tile-buffer columns, and the region engine the south-east corner between the EQ pair and the RS column, so that its 3,811 flops lie within 781 x 922 um, 5% to 95% of their places (release 1.1: 5,531 flops within about 1,200 x 1,100 um).
- The EQ pair stands side by side on the south edge with its pins facing the region engine. As a sandwich on its own channel it sat inside the engine's square, which then grew into a tall L around it. West of it the south edge keeps room for the 34 test pins at their widest pitch.
- The RS channels are 140 um high, for the flops that drive the RS data inputs and the delay cells that the route ECO puts before those pins. The partial-sum channels keep 120 um.
- The last 80 um of every channel before a mouth takes cells only to 20% of its area.

Review finding R5 asks for no global-route overflow at any channel mouth. ``make mouths`` counts the nets and tracks across each mouth from the route guides and the overflow from the global router's congestion report, and fails if any mouth overflows; ``make signoff`` and the CI script run it.

Spare cells
~~~~~~~~~~~

The base layout carries spare cells, so that a functional change after the base masks can be made in metal alone. They stand in islands of 19 cells spread over the standard-cell area. Every spare is named after the column and row of its island on the grid below, as ``spare_C_R_KIND_I`` (for example ``spare_7_4_nand2_0``), where the kind is the cell's name without the ``sg13g2_`` prefix and the drive strength. The tie cells are ``spare_C_R_tiehi`` and ``spare_C_R_tielo``, and they drive the nets ``spare_C_R_hi`` and ``spare_C_R_lo``.

We took the island's cells from the logic that a typical late change needs. A new status or enable bit needs a register with asynchronous reset and scan, decode in front of it, a set and clear term and a select, and perhaps a compare or a toggle. A new net across the die needs a repeater, and a change that lands beside a thin hold end needs the delay cell that the route ECO uses for hold. Two flops per island let a bit and its edge detect, or two bits, come from one island. A clock-gate enable that a change would widen is built as a mux in front of a flop's D instead, since an island holds no clock gate.

==================== ===== ========================================================
Cell                 Count Use
==================== ===== ========================================================
sg13g2_sdfrbpq_1     2     register bit with asynchronous reset and scan
sg13g2_nand2_1       2     decode
sg13g2_nor2_1        2     decode
sg13g2_inv_1         2     polarity
sg13g2_and2_1        1     decode
sg13g2_or2_1         1     decode
sg13g2_a21oi_1       1     set and clear term
sg13g2_o21ai_1       1     set and clear term
sg13g2_mux2_1        1     select, or an enable held in front of a flop
sg13g2_xor2_1        1     compare or toggle
sg13g2_buf_2         1     repeater on a long new net
sg13g2_dlygate4sd1_1 2     hold delay
sg13g2_tiehi         1     ties the flops' reset inactive
sg13g2_tielo         1     ties every other input low
==================== ===== ========================================================

An island takes 288.5 um2 of cells in three rows of a box of 26.88 x 11.34 um, with the tie cells in the middle row. Each flop's ``RESET_B`` is on the island's high net, and every other input, the flops' ``D``, ``SCD`` and ``SCE`` included, is on its low net, 34 pins in all. Every output is open. A change cuts the tie connection of each pin that it uses.

The floorplan script (``flow/floorplan.py``) lays a grid of 19 by 9 cells of 178.2 x 188.2 um over the core and plans one island for each grid cell whose centre lies in the logic area, on the free site nearest that centre. A site is free where the island stays clear of every macro with a 20 um halo on all four sides, and of the channel mouths. A grid cell whose centre lies on a macro or its keep-out gets an island only where logic would otherwise lie more than 200 um from every island's centre, in Manhattan distance, at the place in the cell that brings the most of it within that distance. This is how the tile-buffer, partial-sum and RS channels get their islands. The spares may take 1 to 2% of the cell area. A grid of 150 um would give them about 2.4%, so the grid is 180 um. The script writes the islands into ``islands.tcl`` and ``floorplan.json`` beside the other floorplan files.

``flow/spares.tcl`` builds the islands after global placement and the scan stitch, on the planned sites, each cell in the orientation of its row and fixed. The detailed placer then moves the cells that global placement had left there. The sites are not reserved before global placement, because a reservation changes the placement as a whole. In a trial build with the sites held free, the tree met 6.666 ns with +0.006 ns instead of +0.291 ns. Gates, tie cells and tie nets are set dont_touch as they are built. Without it, placement repair would share out the 34 pins of a low net among new tie cells.

Spare flops are clocked from the start, so that the tree builder takes them as sinks. Each sits on core_clk's root net, except that in the islands within 300 um (Manhattan) of the middle of the axi_clk registers the first flop sits on the net of the divider's gate output, where the constraints define axi_clk. The control registers are placed about 900 um from the control pins, so islands picked by their distance from the pins would hold axi_clk flops that no change to those registers could use. They are set dont_touch only once the tree stands (``flow/post_cts.tcl``), because the tree builder refuses a held sink. The scan stitch leaves every ``spare_*`` instance out, so the chains hold the design's 17,145 flops as before. No repair step sizes, moves, buffers or removes a spare. We checked this by comparing the master, place, orientation, status and connections of every spare in the database after each stage, from global placement to the final database and through the 150 MHz ECO. Nothing changed but the flops' clock nets, which the tree rebuilt, and their dont_touch.

The layout of ``make gds`` of the mended RTL in release 1.3's core (commit 39ced61 on) gives these figures:

================================================ ============================================
Figure                                           Value
================================================ ============================================
islands                                          144 (6 of them with an axi_clk flop)
spare cells                                      2,736, with 288 flops (6 on axi_clk)
spare area                                       41,543 um2, 1.87% of the netlist's cell area
starting utilization with spares                 62.82% (release 1.3's first layout: 62.68%)
reach, farthest point of logic to an island      208 um, Manhattan, on a 2 um raster
sinks of core_clk in the tree builder's log      17,465 (release 1.3's first layout: 17,453)
================================================ ============================================

Every spare flop's clock pin is on a leaf net of the tree. The tree has 4,226 buffers against release 1.2's 3,949, because an island's two flops seldom share a leaf with the gated registers around them.

Power grid
----------

Standard-cell rails run on Metal1. TopMetal1 stripes 2.2 um wide at a 75.6 um pitch run north-south over the whole core and are the block's supply pins. Over each SRAM, Metal5 straps cross its Metal4 ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins and are stitched to TopMetal1. Nothing is drawn on TopMetal2, which belongs to the chip. The static drop is at most 3% on each rail.

Timing sign-off
---------------

The block is one flat level, so sign-off's timing is the flat timing of the whole block, and no timing view of a lower level enters it. Setup and hold are judged in both modes at the slow and fast corners with extracted parasitics, 5% derates and the uncertainties above. The release of a reset is timed by recovery and removal. The route check (``make check-route``) also times the assertion as above and fails on a negative slack at a receiver that must meet; its setup and hold figures leave the clear and preset arcs off.

RTL freeze
----------

The RTL of release 1.2 is frozen at commit 31d845d. Its reason is the area recovery of that release: the labeler's region table replaces the region line's bundles, the arm table and the orphan stage's adds (labeler section, Region engine and Area), and the input FIFO holds 16 groups instead of 32. The function is that of release 1.1 bit for bit. The locked testbench passes all eleven runs with the same figures (4,665, 4,792, 3,640 and 168 cycles), and the labeler unit testbench gives release 1.1's stalls, pass lengths, offsets and trailer lengths on all 25 maps at both lane counts. The corrected plan is 137,393 standard cells (Floorplan). The change was reviewed before its RTL, and the design review table lists the findings (A1 to A4, T1 to T5) with their fixes.

The freeze condition of review finding R4 was met on a layout of this RTL in its own 62% core: after the clock tree it meets 6.666 ns at the slow corner with +0.254 ns, with scan flops, clock gates, derates and uncertainty in (run record Release 1.2). The region engine alone misses 4.666 ns by 0.51 ns in unit synthesis, where release 1.1's met it, so its margin is smaller than before and its paths lead the layout's worst list. The equivalence of the RTL, the synthesized and the routed netlist is checked by ``make equivalence``.

Release 1.1's RTL was frozen at commit 1cc5432, with the arm table and the engine's rewritten part-select writes, and release 1.0's first freeze at commit 4415a59. From here on every RTL change needs a reason from a report, a review or a failing test, and coverage runs in CI.

Synthesis builds the netlist against 6.666 ns, and the placement stage ends with a setup repair to that period, because placement otherwise times every gate at the size that synthesis gave it.

Timing ECO to 150 MHz
---------------------

The 150 MHz database is made from the routed 145 MHz database by timing ECO, after netlist freeze. ``make eco`` copies the 145 MHz database and works on the copy in rounds, and the result goes to ``build/flow/results_150`` beside the 145 MHz one in ``build/flow/results``. Both are delivered. The constraints are the same file read with ``CORE_PERIOD`` at 6.666 ns, which puts ``axi_clk`` and ``axi_clk_fwd`` at 13.332 ns. The port budgets stay the same in ns, and so do the uncertainties, derates, modes and corners.

The ECO keeps the macros, the pins, the power grid, the clock tree and the scan chains as they are, adds or removes no flop and keeps the frozen netlist's function. It may size cells, insert or remove buffers (delay cells for hold included), move cells to other legal sites and swap like pins. Flops and clock gates are not resized. At most 4% of the frozen database's instances, counted with the fill cells aside, may be added, resized or moved. For the layout of the mended RTL (commit db9000c) with the spare cells of release 1.3 the basis is 163,666 instances (19 macros, 17,157 scan flops, the 2,736 spares, ties and antenna diodes included), so 6,546 may be touched. Release 1.3's first layout had 161,964, release 1.2's layout without spares 159,282, release 1.1's 188,671 and release 1.0's 188,673. Every spare is held in the database that the ECO starts from, so the ECO leaves the spares as they are. The basis is counted again whenever the 145 MHz database is rebuilt, by the ECO's rounds table at the end of ``make eco``.

Each round times both modes at 6.666 ns on its own extraction, read at the slow corner with the capacitance 12% above the rules' nominal values and at the fast corner 12% below. It repairs every setup end under 0.06 ns and every hold end under 0.06 ns. Each margin is the widest gap by which its reading exceeds sign-off's at the ends near it, with a small allowance. Derived again on the 150 MHz database of release 1.3's first layout, the setup margin stays at 0.06 ns and the hold margin could come down to 0.02 ns (run record Flow and sign-off timing); the flow keeps 0.06 ns for both. A round names the cause of each group of failing ends, applies the fixes, routes the changed nets incrementally and hands the database to the next round. The rounds end when nothing lies under the margins, when no fix can be applied, or after four rounds.

Metal-only change to version 2
------------------------------

Version 2 of the function (interface specification, Version 2) reaches both delivered databases as a metal-only ECO on the spare cells. The RTL, model, testbench and document changes stand as patches in ``eco/v2/``. ``make v2-source`` applies them to a copy in ``build/v2``, and the frozen files are never edited. ``make eco-v2`` builds ``build/flow/results_v2`` from the 145 MHz base and ``build/flow/results_150_v2`` from the 150 MHz database. No cell is added, removed, resized or moved, and the base layers and fill stay as they are, so only the metal and via masks change.

The ECO runs these steps on each database:

1. The patched RTL is synthesized by the same synthesis script, with every logic cell barred except the island kinds. This netlist is version 2's reference for equivalence and sign-off.
2. The compare points that change are found against the database's netlist by simulating both netlists' logic on random words with shared register outputs and inputs (``scan_en`` at 0). Registers are matched by name. New registers, registers whose next state changes and the enable of every clock gate that clocks a changed or new register are compare points (review finding M3).
3. Each changed point's cone is taken from the reference netlist and cut at every net that equals a net of the database, so that only the new logic is built. A new register takes a spare flop on its sibling's clock near the sibling. Where the sibling's clock passes a clock gate, a spare mux2 before D holds the flop while the gate's enable is low.
4. The cone's gates are mapped onto free spares from the loads back, each on the free spare of its kind nearest the gate or flop that it feeds, so that a cone sits beside its end point and its inputs are the long wires. Each long input gets a repeater at its driver, or, where the existing net already runs nearer the new loads than its driver, at the net's old pin nearest them, and then one about every 400 um, two island pitches. A repeater is a spare buf_2, or where none is free a pair of spare inverters or an and2 or or2 with its inputs joined. A new load of an existing net takes the copy of that signal in the base's buffer tree nearest it where that copy has room under the fan-out limit of 8. Spares whose output pin lies under clock wiring are left out, since the held clock wiring leaves no way in. Each new flop takes the reset net of its sibling's domain and the scan chain place next to its sibling, and each used spare's tie connections are cut. The nets on setup paths within 0.8 ns of the limit (0.6 ns on the 150 MHz database) go back to the mapping for another round, which places them first.
5. The patch is timed before it is built, at 6.896 and 6.666 ns in both modes and at both corners, with the start's extraction for every other net and a global route for the changed ones. A hold end under 0.06 ns takes a spare delay cell where setup has room. A negative end at the database's own period stops the build.
6. The changed nets are routed in a session that holds every other net's wiring as fixed shapes (review finding M4). Only nets with wiring within 0.3 um of a newly connected pin stay movable, because the base routed other nets over the spares' open outputs, and the router may move them aside. Those nets are counted and their end points timed before and after. Their wiring is spliced into the patched DEF and read back, and the router's rule check runs over the whole layout. Every other net's wiring, every component and every pin are then compared with the start's DEF.
7. The final stage and GDS are written by the flow as for the other databases.

Each version-2 configuration freezes its start database's base layers, ports, pins, pin order, outline and clock tree, and its goals hold added, removed, resized and moved cells at 0.

Rubavu-SDD design review
========================

The plan was reviewed before design work against the requirements alone, and a second set of cases was worked through the plan later. Each finding below is a concrete case that breaks the plan as first written. The table keeps the case, its severity, what the design does about it, and the test or run that covers it. Test names are the testbench runs listed in the verification plan (Rubavu-SDD verification).

Architecture review
-------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Every run that continues a region reads and writes its 96-bit statistics record in one single-port RS pair, so only four continuing runs fit an 8-cycle row. Two full-height grooves with a burr on each side need 762 accesses in a 512-cycle pass.
     - high
     - Regions open in the previous or current row are kept in registers (at most 32 each). EQ and RS are written through short queues only on creation, merge and closing, and a full queue stalls the final pass with a stated bound.
     - ``labels`` run (groove and burr, 5 and 32 stripes, worst merge map) against the model and the interval limit
   * - R2
     - Tile N+1's first fit pass entered the lanes while N's last final-pass beats were still there. A 10-cycle tready drop then moved N+1's first output beat, and N+1's snapshot reclassified the end of N's last row.
     - high
     - The loader accepts N+1's last beat only after N's last label beat is accepted, the lanes never hold two tiles, and each tile's snapshot travels with it.
     - ``backpressure`` run (drops in each of the last 24 label beats, threshold change between tiles, offsets and labels checked)
   * - R3
     - With ``core_rst_n`` low the divider was held, so axi_clk stopped and an AXI4-Lite write never got its response.
     - medium
     - The divider runs through every reset, all software-visible registers are in the axi_clk domain, and ``STATUS.CORE_RESET`` shows the core held in reset.
     - ``reset_core`` run (AXI4-Lite traffic with the core reset held)
   * - R4
     - A placed WNS of -0.30 ns at 6.666 ns passed a 5% gate yet is still negative at 6.896 ns, so every endpoint with under 0.23 ns of slack would fail after the raise, which may touch only 4% of instances.
     - medium
     - The RTL is frozen only with non-negative setup slack at 6.666 ns after the clock tree, and the 145 MHz base is built with a 0.23 ns setup margin.
     - freeze run at 6.666 ns, and a count of endpoints under 0.23 ns on the first routed base (run records RTL freeze layout and Placement gate)
   * - R5
     - About 270 nets leave the PS0/PS1 channel and 290 the RS/EQ channel through their west mouths, against about 256 usable tracks in 80 um.
     - medium
     - 120 um channels in the east column, the EQ pair in its own sandwich, the labeler west of the RS block.
     - global-route overflow per GCell at each channel mouth on the placed layout (run record Placement gate)
   * - R6
     - At the slow corner the SRAMs need about 1.0 ns of hold on ``A_DIN`` and 0.85 ns on ``A_ADDR``, so about 1,200 input pins driven from adjacent flops miss hold. An early SRAM clock makes it worse and costs control-pin setup.
     - low
     - Hold is budgeted per SRAM input pin at both corners, and any early SRAM clock is counted against control-pin setup.
     - post-tree report of hold at every SRAM input pin, slow and fast
   * - R7
     - The scan ports keep 5.0 ns in func mode, which leaves 1.47 ns at 6.666 ns, so a chain ending 1.5 mm from the south pins passes at 145 MHz and fails after the raise.
     - low
     - Chains begin and end within about 1 mm of the south test pins.
     - func-mode paths to ``scan_out`` and from ``scan_in`` at 6.666 ns on the placed layout (run record Placement gate), and the floorplan check
   * - R8
     - A one-cycle tile-done pulse launched on a core_clk edge where axi_clk also rises is gone before the next axi_clk edge, and a one-cycle control command lasts two core cycles and acts twice.
     - low
     - Core events are sticky bits in the core domain that a one-shot command clears, edge-detected once on core_clk.
     - ``events`` run (tiles ending on both core_clk phases, interrupts and counters)
   * - R9
     - ``s_axil_aresetn`` falling just before the core_clk edge that takes a tile's snapshot changes register bits inside the snapshot flops' setup window.
     - low
     - The control reset is synchronized on axi_clk and resets the register bits on an axi_clk edge, and no tile starts while it is asserted.
     - ``reset_control`` run (control reset asserted in each cycle around a tile start, from a random start state)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A height step weighted only in the two columns ``xc = +-43`` gives a normal matrix of rank 5, and a cutoff that excludes every pixel gives an all-zero matrix. The plan defined no outcome.
     - high
     - A relative pivot threshold (a pivot not positive or below ``2^-20`` of its diagonal entry) keeps the previous pass's coefficients, sets the tile's fit-fallback flag and event, and takes the same number of cycles.
     - ``fallback`` run (step edge, cutoff 0), the model's singular cases
   * - S2
     - An asynchronous assertion of ``core_rst_n`` clears the sticky tile-done bit at any point of an axi_clk cycle, inside the setup window of the flops behind status, read data and irq. Stream outputs change the same way towards running neighbours.
     - high
     - Both resets are asserted and released synchronously, through a two-flop synchronizer on their own clock, so every flop that another domain or a port samples changes just after a clock edge.
     - reset runs at every core_clk phase, static timing of the reset network (recovery and removal)
   * - S3
     - With the divider held while both resets are low, ``s_axil_aclk`` stops, so the chip's synchronizer for ``s_axil_aresetn`` never releases it, and the core reset may also wait for software.
     - high
     - The divider's toggle flop has no reset and runs through every reset. Either phase is valid.
     - reset runs (both resets together, ``s_axil_aclk`` counted during reset)
   * - S4
     - A tile that needs more than 255 labels wraps or saturates an 8-bit counter, which hides a defect or joins unrelated regions.
     - medium
     - Once 255 labels exist, a run that takes no label from a neighbour gets label 0, labels are never reused, and the summary beat and the label-overflow event report it.
     - ``labels`` run (255 isolated pixels then a strong scratch)
   * - S5
     - Three rows repeated eight times (32 isolated pixels, a solid row, a blank row) make 255 labels and 247 merges in 192 cycles. With every creation and merge writing EQ through a 16-entry queue, the final pass stalls about 290 cycles and the interval exceeds 2,850.
     - medium
     - New labels are marked in register bits, so only merges write EQ, and the queues are sized for the worst map within 255 labels. The bound is derived in the labeler section of the specification.
     - ``labels`` run (the worst merge map, interval checked)
   * - S6
     - A core reset alone in mid-tile restarts the loader at beat 0 while the source continues the old tile, which misaligns every later tile if the loader counts beats and processes stale data if it follows tlast.
     - medium
     - A tile is taken only if tlast arrives on beat 1024. An early tlast discards the beats and restarts the count, a missing tlast discards through the next tlast, and both raise the malformed event.
     - ``malformed`` run (early, late and missing tlast, core reset in mid-tile)

Review of the labeler's stall change
------------------------------------

The change that replaced the labeler's arm register and orphan step by an arm table was reviewed as planned, before its RTL, against the requirements and the labeler section alone. The review worked concrete maps through the text at four lanes and recomputed the stall bound. Its three faults all came from the order of updates between one group's table writes and the next group's use of the table, and the RTL fixes them by writing the table's roots, frees and renames with the group and passing a bundle written in the same cycle straight on. Maps are given as pixels of rows and columns, every other pixel blank.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - An arch (row 0 columns 2 to 5, row 1 columns 2 and 5, row 2 blank). The left arm's bundle went to a new table entry a cycle after its group, and the next group closed the region without seeing that entry, so the record lost five pixels. In the blank row of a comb the same gap gave one region two entries.
     - high
     - The third stage writes the table's roots and valid bits with the group, so the next group matches the table as it stands after the group before. Only the bundles follow a cycle later, and a bundle written in the same cycle is passed on directly.
     - labeler unit testbench, maps ``arch_ends`` (the arch tiled every 8 columns and 3 rows) and ``combs``, at four and eight lanes
   * - L2
     - Row 0 column 10, row 1 columns 4 to 8 and 10, row 2 columns 4, 8 and 10, row 3 columns 8 to 10. The entry written for the arm at column 4 kept root 2 while the next group renamed 2 to 1, so it was never paid and the region's record lost six pixels. Sixty copies would leave sixty dead entries in a table of 32.
     - high
     - As L1: roots are written with the group, with that group's renames, and every rename of a later group reaches them. The table is empty at the end of every tile, because the engine's done waits for it.
     - labeler unit testbench, map ``owing_merges`` (the case tiled every 12 columns and 5 rows, 60 copies)
   * - L3
     - Row 0 columns 0 to 9, row 1 columns 0, 4 and 8, rows 2 and 3 columns 0 and 4, row 4 columns 0 to 4. An entry paid into the run at column 0 was still seen by the next group and paid again into the run at column 4, which gave area 23 for a region of 22.
     - high
     - As L1: an entry that a group pays in is freed in that group's own cycle.
     - labeler unit testbench, map ``paid_twice`` (the case tiled every 12 columns and 6 rows)
   * - L4
     - The eight-lane margin was given as 231 cycles, from an interval of 2,619 cycles that the eight-lane RTL does not give at the ports.
     - low
     - The eight-lane workload interval is 2,617 cycles at the ports, as in Schedule and budgets, so the margin is 233 cycles, which the labeler section and the interface specification give. The bound of 191 cycles at eight lanes stays inside it.
     - labeler section, Stalls

The review recomputed the bound of 127 cycles at four lanes and 191 at eight from the section's argument and found no map above it. It did not search exhaustively for a map that fills the table, and the one to three cycles by which the top-level intervals exceed the unit testbench's stalls were not traced. The table has 27 entries at four lanes, an assertion in the engine fails when a group finds no free one, and the unit testbench fails a tile that uses more than 24. The highest use seen is 16, on sixteen nested arches that end in one row.

Review of the region table
--------------------------

The area recovery of release 1.2 replaced the region line's bundles, the arm table and the orphan stage's adds by a region table. The plan of that work was read against the requirements and the release 1.1 documents before it started (A1 to A4), and the labeler section's text of the region table was reviewed before its RTL, against the requirements and that section alone, by working the densest maps of ``dense_maps``, the 255-label overflow, output back-pressure, a core reset in mid-tile and the stall budget through it (T1 to T5). The review checked its cases with a walk of the section's rules group by group against the reference model, not with the RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - The labeler before the arm table stalls 20 cycles on combs and 60 on the full tile, inside the interval, yet a runner holding it to the model's stall bound of that structure fails both. The eight-lane spare (about 40 cycles against 106 at four lanes) was not stated.
     - high
     - The stall bound belongs to the structure. The region table keeps the stages and their move conditions, so its stalls and the bound ``(W + C)/2`` are release 1.1's at both lane counts, and every added cycle of the label path would count against the same spare.
     - labeler unit testbench at both lane counts (stalls equal to release 1.1's on all maps), ``dense_maps`` run (4,792 cycles)
   * - A2
     - A structure sized from what the benches show passes every run and then fails on a legal map beyond them, and the locked block bench cannot take a new map.
     - high
     - The region table's own bound is derived (labeler section, Table size): 32 live regions after a group, 34 entries at four lanes and 36 at eight. The checkerboard and a map of carried regions reach 32.
     - labeler unit testbench at both lane counts (peak 32 on both maps). Not in the locked block bench, which the README lists as open.
   * - A3
     - Unit synthesis does not predict layout timing: release 1.1's engine met 4.666 ns alone and read -0.073 ns at 6.666 ns when routed.
     - high
     - The candidate is laid out in its own 62% core, and the RTL is frozen only with setup not negative at 6.666 ns after the clock tree, as R4 asks.
     - freeze run at 6.666 ns after the clock tree (run record Release 1.2)
   * - A4
     - The completion terms asked for SIGNOFF PASS on the 150 MHz database and an empty open list even where three recorded attempts may leave it open.
     - medium
     - 145 MHz must pass. 150 MHz passes or its misses stand in the open list with best figures and causes. Release verdicts are recorded as they come.
     - README and the run record Release 1.2
   * - T1
     - Row 0 column 2, row 1 columns 1 and 2. The pixel at (1,1) has no pixel above it and gets new label 2, which joins the upper run's region in the same group. As first written, only entries that lost a merge were written to EQ, so label 2 got no EQ entry and the trailer took it for a root and read an RS word that the tile never wrote.
     - high
     - As in release 1.1, a new label in a block with items loses to the region's smallest root and is written to EQ.
     - labeler unit testbench maps ``dense random``, ``random blobs`` and ``scratches`` (labels and records against the model)
   * - T2
     - The checkerboard was said to reach 33 live regions and the testbench to fail above 33. A carry that is a current run covers its group's last pair, so at most 32 regions are live after a group, and the checkerboard holds 34 entries only within a group.
     - medium
     - The bound is 32 live regions after a group, and the table holds 32 plus the entries that a group frees at its end. The testbench fails a tile above 32 and any tile below its own model's count.
     - labeler unit testbench, checkerboard and carried regions at both lane counts
   * - T3
     - A group frees at most ``LANES/2`` entries, because the carry and an upper run at the group's first column share a block, so 36 and 38 entries were two more than needed.
     - low
     - 34 entries at four lanes and 36 at eight. With one entry fewer the engine's free-entry assertion fails on the maps.
     - labeler unit testbench, engine assertion
   * - T4
     - Row 62 columns 0 to 8, row 63 columns 0 and 8. As first written, only slots of ending runs were written, so a stale slot kept the region alive in the blank row and the trailer never started.
     - low
     - Every slot of a group is written, invalid where no current run ends, and slots, table valid bits and the carry are cleared by the core reset.
     - labeler unit testbench (combs, dense random), ``reset_core`` run
   * - T5
     - Row 10 columns 2 to 6. As first written, a block without an upper run was a new region even where the carry continued it, which leaked an entry.
     - low
     - The carry is an item of the block that it continues, with its region's index.
     - labeler unit testbench (combs, full tile, long runs)

The review found no fault in the merges across groups, the straddling slot at a row's first group, a region that closes in the group in which two of its entries merge (which cannot happen), a new region that goes on into the carry, the blank row after row 63, the 255-label overflow, output back-pressure or the FIFO of 16 groups. It did not simulate the RTL, estimate the third stage's timing or search exhaustively for a map above the table bound.

Review of the spare cells and the metal-only change
---------------------------------------------------

Release 1.3 puts spare cells into the base layout and carries version 2 of the function (the DEFECT_FOUND event and ID version 2) to both databases as a metal-only ECO. The plan was read against the requirements, the documents of release 1.2, its scan and ECO scripts and the sign-off command's notes, looking for faults that show in a concrete case.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - About 360 spare scan flops set dont_touch before the clock tree stop the tree builder (ODB-0370). The scan stitch takes every ``sg13g2_sdfrbp*`` instance, so flops with tied clocks land in the chains and scan flush fails on every chain. Added after the tree, they fail the floorplan check's chain count and the frozen-parts comparison.
     - high
     - Spare flops are named ``spare_*``, placed before the tree with their clock pins on core_clk or axi_clk, and held only after it. The stitch, the chain count, scan flush and the comparison leave unused spares out.
     - floorplan check (16 whole chains, spare flops on none), ``make netlist-checks`` scan flush on the base, the tree builder's log (sinks with the spare flops)
   * - M2
     - Synthesis with the whole library maps the read-mux cones to a221oi, a22oi, nand4 and nor4, which no island holds. The summary event's net from the output unit at the east pins to the events register runs about 2.5 mm, which one flop's Q pin cannot drive within its limits.
     - high
     - The patched RTL is synthesized with the library limited to the island kinds. New nets over about 300 um get spare repeaters, and the patch is timed at both periods and corners before it is built.
     - the metal-only ECO's timing before routing (``make eco-v2``), sign-off's electrical checks on both version-2 databases
   * - M3
     - Widening the event vector changes the enables of the core-side clock gate and of the output unit's gate, which are not registers. With only the new event arriving, the patched RTL sets EVENTS bit 4 while an ECO netlist that keeps both gates closed does not.
     - medium
     - The enable of every clock gate that clocks a changed or new register is a compare point of the patch. The version-2 RTL leaves both enables as they are, because DEFECT_FOUND only ever arrives with TILE_DONE, and the compare finds them unchanged.
     - compare points of ``make eco-v2``, equivalence of both version-2 netlists against the patched RTL
   * - M4
     - The router moves neighbouring nets and clock trunks round the patch, which lands beside the control registers, where the 145 MHz database's thinnest hold end is. A detour of tens of picoseconds misses hold, and a metal-only change cannot add a delay cell.
     - medium
     - The changed nets are routed in a session that holds every other net's wiring, and each island holds two delay cells.
     - hold at both corners on both version-2 databases, sign-off's ``nets_rerouted`` against the nets that the patch changed
   * - M5
     - Tree leaves hold up to 8 sinks within 60 um, so a spare joined to a full leaf is a ninth load. A spare on another branch than its register's sibling meets a scan hop with 0.12 to 0.17 ns of fast-corner clock-to-output against a 0.25 ns skew bound.
     - medium
     - Spare flops are sinks of the base's tree from the start. Each new flop takes a spare flop near its sibling on the same clock, with a clock-gate enable built as a spare mux2 before D, and is stitched next to that sibling.
     - sign-off's fan-out check and shift-mode hold on both version-2 databases

Sign-off's electrical check of the first version-2 database found two faults of the same kind as M2's case in the mapping that the review had not named: a tapped clock-gate enable of a _1 gate reached 2.513 ns of slew at a new load 350 um away, and two read-address ports met patch logic without their buffer. The mapping now puts a repeater on any new load more than 100 um from a _1 gate, keeps a port's net to its buffer, and counts slew and load over 90% of their limits as violations in the patch's own timing (run record Release 1.3, Sign-off).

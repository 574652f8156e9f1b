Rubavu-SDD verification
=======================

The block is checked at its ports by one self-checking testbench, ``rubavu_sdd_tb``, written from the interface specification (Rubavu-SDD interface) and the specification (Rubavu-SDD specification) without reference to the RTL's internals. Every label beat, map beat, region record and summary beat that leaves the east port is compared with the output of the reference model, and the registers, interrupts, resets and timing rules are checked as the interface specification states them. The testbench runs in Verilator and in the team's four-state simulator, and each of its runs is selected by a plusarg (``+test=NAME``).

Testbench
---------

The testbench drives ``core_clk`` from ``+period_ns`` (6.896 ns when it is absent) and clocks its AXI4-Lite master from the block's own ``s_axil_aclk`` output. Every input that the testbench drives changes on a falling edge, of ``s_axil_aclk`` for the AXI4-Lite master and of ``core_clk`` for the stream and the resets. We do this because Verilator lets a clocked block see a non-blocking update that a task made at the same rising edge, so inputs driven on the rising edge reached the design one edge early there. The read and write channels are used independently, which lets a run start a read and a write in the same cycle.

The stream source sends the input beats of the run's case table, with optional random gaps. It holds each tile's last beat until the configuration for that tile has been written, and in some runs until a planned cycle. The sink drives ``m_axis_tready`` from a pattern chosen per tile: always high, random, a drop at given label beats, or a hold that moves the summary beat to a chosen phase of ``axi_clk``.

A monitor applies the framing rules of the interface specification to every accepted input beat. Each complete tile appends its expected output to a queue, with the tile number counted since the last core reset, and each malformed tile counts as dropped. Every accepted output beat is compared with the head of that queue, and a mismatch is reported with the run, the time, the tile, the beat index and both words. A trailer that ends early or late is reported once, and the queue is brought back to the tile boundary, so that the tiles behind it are still compared. A core reset empties the queue and the counters from the edge at which it acts, because a tile in flight is lost.

The testbench follows each reset pin as the design's synchronizers see it. The control pin is followed only on core_clk edges where axi_clk rises, and only after axi_clk has been seen to rise once, because the divider's phase is arbitrary at power-on. Nothing is judged before a reset has acted, so every run also works from a random or all-ones start state.

The testbench carries its own expected values of ``TILES_DONE``, ``TILES_DROPPED`` and ``EVENTS``, and compares them with the registers whenever the stream is quiet. Its random numbers come from its own generator, so a run is the same in every simulator.

Checks
~~~~~~

=========================== ===============================================================================================
Check                       Rule
=========================== ===============================================================================================
output data                 every output beat equals the model's, including ``tuser`` and ``tlast``
no missing output           every expected beat has arrived once the stream is quiet
offset                      the first label beat of every tile comes the same number of cycles after its last input beat, for every tile whose output was not back-pressured after the previous tile's last label beat
interval                    in the ``workload``, ``labels``, ``fallback`` and ``dense_maps`` runs, the interval between the last input beats of consecutive tiles is at most 16384/LANES + 802 cycles
output stability            ``m_axis_tvalid`` and the beat hold until the beat is taken, or until the second core_clk edge after a core reset's assertion (interface specification, Resets)
core reset window           ``s_axis_tready`` and ``m_axis_tvalid`` are low after every core_clk edge j at which the pin samples at edges j-2 or j-3 show the reset asserted
control reset window        ``awready``, ``wready``, ``arready``, ``bvalid`` and ``rvalid`` are low under the same rule on axi_clk edges, and ``irq`` is low once the reset has held ``IRQ_ENABLE`` at 0
AXI4-Lite responses         every read and write is answered OKAY within 64 axi_clk cycles, and ``bvalid``, ``rvalid`` and their data hold until taken; the master moves ``araddr`` to another register once its address is taken
unknown values              no ready, valid or ``irq`` output is unknown after reset, and no data is unknown while its valid is high
registers                   reset values, widths, byte strobes, W1C, read-only and unmapped addresses as listed in the register table
counters and events         ``TILES_DONE``, ``TILES_DROPPED`` and ``EVENTS`` equal the testbench's own counts
tile starts                 no input beat is accepted more than 4 core_clk cycles after a control reset has acted, and no tile starts after it, until ``CTRL.ENABLE`` is written again
test mode                   in shift ``s_axil_aclk`` follows core_clk, and with ``test_mode`` alone each reset pin has acted by the first core_clk edge after it falls, and a read is answered once the pins are high again
watchdog                    a run that has not finished after 200,000 core_clk cycles fails
=========================== ===============================================================================================

A run ends with ``BENCH PASS`` only when none of these checks failed. Otherwise it prints the first 40 failures and the first 12 mismatched beats, the number of mismatched beats of each failing tile, ``BENCH FAIL``, and raises an error.

Reference model and cases
-------------------------

The reference model computes the output of a tile from its heights and its configuration, with the fit passes, the solver, the classification and the labeler taken bit for bit from the specification. ``tests/gen_cases.py`` draws the tiles from a fixed seed and writes, for every run, three files into ``tests/cases/NAME/``: the input beats, the expected output beats and a table with one entry per tile (its input beats, its kind, its configuration, its expected output, and for the snapshot sweep a second configuration with its own output). The files are regenerated whenever the model changes, and are committed with the generator.

The tiles are tilted and curved surfaces over the 16-bit range with sensor noise, a slight waviness, and pits, bumps and scratches. Diagonal scratches one pixel wide break into many 4-connected regions, which makes region closing frequent. The special tiles are listed with the runs that use them. For every special tile the generator checks that the model produces the intended defect map (six runs in every row for the grooves with burrs, five and 32 runs for the stripes, the exact worst merge map, the 255 isolated pixels, 204 labels and 202 regions for the pits with hooks), so that a model or threshold change cannot quietly weaken a case. For the few-weights tile it checks that the weights of passes 2 and 3 sum to less than 2^14, that the fit does not fall back, and that the output changes when bit 2 of a negative coefficient is cleared.

The dense maps are the class maps of the labeler's unit testbench turned into heights. Every defect pixel of the map is sunk or raised by 4,000 height units (9,000 where the map marks it strong) on a flat, noisy surface, with thresholds at 2,500 and 7,000 and a Tukey cutoff of 2,000. Passes 2 and 3 then weight mainly the blank pixels, and the fit returns to the flat surface. The first pass does not always leave the blank pixels inside the cutoff (in the tile of 255 single pixels, whose scratch is a strong bump, one lies 2,618 units off), so only the outcome is relied on, and the generator checks it. The pixel follows the sign of the map's residual, except in the nested arches and the full tile. The arches put their bumps on the left and their pits on the right, which would tilt the fit, and the full tile has no blank pixel, so these two take their signs from a checkerboard, and the full tile gets a cutoff of 0x3000 so that every pixel keeps a weight. The generator checks that the model's defect and strong flags equal the map's at every pixel (and the pit and bump flags where the map gives the sign), that no fit falls back, and that only the tile of 255 single pixels overflows.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Run
     - What it does and checks
     - Covers
   * - ``workload``
     - Five realistic tiles back to back with the reset configuration, no gaps and no back-pressure. Prints the lane count from ``ID``, the longest tile interval, the output offset (checked to be the same for every tile) and ``SOLVE_CYCLES_MAX``. Its activity is the one used for power.
     - throughput and latency limits, solve budget
   * - ``backpressure``
     - Six tiles with random input gaps and a new configuration for every tile, written while the previous tile runs. The output drops tready once before each of the last 24 label beats of tile 0, for 10 cycles at label beat 488 of tile 1 and at label beat 511 of tile 2, randomly during tile 3's label beats, randomly throughout tile 4, and again before each of the last 24 label beats of tile 5, then holds tready low for 100 cycles at label beat 128 of tile 6, so that the labeler's input queue fills. Tiles include full-scale bowls and defects in the last rows with thresholds near their depth. Tile 6 uses thresholds with low bits set (``HEIGHT_STRONG`` 0x146, ``HEIGHT_WEAK`` 0x49, ``DEPTH_STRONG`` 0x107, ``DEPTH_WEAK`` 0x4D), each chosen by the generator so that the model's output changes when its bit 1 (strong) or bit 0 (weak) is cleared.
     - R2, snapshot per tile
   * - ``registers``
     - Reset values, the width of every field (all ones, zero, a pattern), each byte strobe alone and no strobe, writes to read-only registers, ten unmapped addresses, data before address and address before data, delayed ``bready`` and ``rready``, a read and a write of one register in the same cycle, ``CTRL.ENABLE`` cleared in mid-tile, ``STATUS.BUSY`` during a tile, ``irq`` masking, W1C with zero, with bits not set and without its strobe, and a malformed tile's event.
     - register table, rules where requests meet
   * - ``malformed``
     - A good tile, an early ``tlast`` on beat 99, a one-beat tile, a good tile, a late ``tlast`` 37 beats after beat 1023, a missing ``tlast`` followed by a full tile, a good tile, then a core reset while beat 500 of a tile loads, the source carrying on with the old tile, and a good tile.
     - framing rules, S6
   * - ``labels``
     - A realistic tile, two full-height grooves with a burr on each side, five stripes, 32 stripes, the worst merge map within 255 labels, 255 isolated weak pixels (every 64th strong) followed by a strong scratch, a realistic tile, and 200 isolated strong pits, each a reported region whose label is its own root, with two hooks below them whose arms merge, so that label entries are written in the same tile. Every tile's interval is checked against the limit.
     - R1, S4, S5
   * - ``fallback``
     - A step edge (columns 0 to 31 at 0, 32 to 63 at 40000) with cutoff 500, a realistic tile with cutoff 0, a full-scale checkerboard and a few-weights tile, between realistic tiles. The few-weights tile is a curved surface with five negative coefficients under a pattern of +-256 in 2x2 blocks, with twelve pixels left on the surface. The pattern has no component along the six basis functions, so pass 1 finds the surface, and with cutoff 128 only the twelve pixels are weighted in passes 2 and 3, with weights summing to about 12,300. Every other residual lies within one unit of +-256, where ``HEIGHT_WEAK`` and ``DEPTH_WEAK`` are set. The summary flags, ``EVENTS.FIT_FALLBACK`` and an unchanged offset are checked. A core reset then follows, after which ``EVENTS``, ``TILES_DONE`` and ``TILES_DROPPED`` must read 0.
     - S1
   * - ``events``
     - Four tiles whose summary beats are accepted on alternate core_clk phases against axi_clk, each interrupt served and cleared before the next, counted against ``TILES_DONE``. Then a malformed tile ending in each core_clk cycle from 20 cycles before to 8 cycles after a W1C clear of ``MALFORMED``. An event after the clear's response must stay set, an event well before the clear must be cleared, and every event raises exactly one interrupt.
     - R8
   * - ``reset_core``
     - From a random start state: a core reset of 4 cycles while one tile's labels leave and the next loads, on the edge where axi_clk rises; one of 5 cycles in a trailer, on the other edge; the core reset held for 200 cycles with AXI4-Lite reads and writes, ``STATUS.CORE_RESET`` and the counters read; and a core reset in each core_clk cycle of a W1C command's crossing. After each, a beat offered during the reset must be accepted within 32 cycles and a read is issued in the first axi_clk cycle.
     - R3, S2, S3, core reset rules
   * - ``reset_control``
     - From a random start state: a control reset of 4 axi_clk cycles while a tile runs and the next loads, with a read held during it. Registers return to their reset values, events and counters stay, the input pauses, and the running tile ends with its snapshot. Then the snapshot sweep: the control reset asserted on each of eight core_clk cycles around a tile start, on both phases, with a second configuration written after it. A tile that started before the reset acted must use the first configuration, one that starts after ``CTRL.ENABLE`` is written again the second.
     - R9, control reset rules
   * - ``reset_both``
     - From a random start state, test mode first: 16 core_clk cycles in shift (``test_mode`` and ``scan_en`` high, both reset pins high) in which ``s_axil_aclk`` must follow core_clk, then ``test_mode`` alone with both reset pins pulled low, after which the stream and AXI4-Lite ready and valid outputs must be low at the first core_clk edge, and a read of ``ID`` must be answered two cycles after the control pin rises. With ``CTRL.ENABLE`` set and the core pin still low, ``STATUS.CORE_RESET`` must read 1 and ``s_axis_tready`` must be low. With the core pin high, ``STATUS.CORE_RESET`` must read 0 and ``s_axis_tready`` must be high. Then both resets at their minimum length with ``s_axil_aclk`` counted, both in mid-traffic on each phase with a read in the first axi_clk cycle after, releases apart in both orders, and a control reset in each core_clk cycle of a W1C command's crossing, after which a new event must stick.
     - S3, reset rules, test mode
   * - ``dense_maps``
     - The worst defect maps of the labeler's stall table, back to back between two realistic tiles, with the source always valid and the sink always ready: forking bands, 255 single pixels followed by a strong scratch, the worst merge map within 255 labels, combs, nested arches, a full tile, fifteen nested arches whose left arms all end in row 47, and single pixels on every other column of rows 60 and 62. Labels, map beats, records and summaries are compared as in every run, and the offset is checked for every tile. Each tile's interval is printed, and the longest as ``FIGURE dense_tile_interval_cycles``. The run fails when any interval exceeds 16384/LANES + 802 cycles.
     - interval limit for every legal map, labeler stalls

Version 2 adds one run, in the patched copy's testbench (``eco/v2/tb.patch``). It was written from the interface specification's version-2 section without the RTL patch, and the patch also moves the eleven runs' expectations to ID version 2 and five-bit ``EVENTS`` and ``IRQ_ENABLE``. ``make v2-bench`` runs the twelve runs on the copy.

.. list-table::
   :header-rows: 1
   :widths: 16 64 20

   * - Run
     - What it drives and checks
     - Covers
   * - ``defect_event``
     - Tiles with weak defects and no region, and tiles of 1 to 32 regions. ``DEFECT_FOUND`` must set with ``TILE_DONE`` only when a summary beat with regions is accepted, not while it is held, and raise ``irq`` only with ``IRQ_ENABLE`` bit 4 set. Bits 31 to 5 of both registers read 0 and ignore writes. Summary beats are accepted at chosen cycles around a write-1-to-clear of bit 4, and the set must win in the cycle where both fall. A core reset with a summary held clears the bit, a control reset in mid-tile keeps it and clears ``IRQ_ENABLE``, both resets together clear it, and ``ID`` reads 0x5344_02nn.
     - interface specification, Version 2

Running
-------

``scripts/run_bench.sh`` builds the testbench in Verilator (about two minutes) and runs every run listed in ``design.json``, or one run with ``--only NAME``. With ``--simulator`` it also runs each in the four-state simulator, whose command it takes from ``BENCH_SIMULATOR``. It prints one line per run and closes with the number passed and failed. The cases are rewritten with ``python3 tests/gen_cases.py``, which takes a few seconds. A run can be repeated with ``+trace`` to print every tile boundary, framing decision and reset clear.

Results
-------

The figures and results below are from the RTL as committed with the complete file list, at eight lanes, in Verilator and in the four-state simulator. All ten runs take 1.3 s of simulation in Verilator and 4.7 s in the four-state simulator.

=================== ========== ========== =========================================================================
Run                 Verilator  four-state Note
=================== ========== ========== =========================================================================
``workload``        fail       pass       first tile's offset 2105 cycles from an all-zero start, 2103 otherwise
``backpressure``    fail       fail       tile 0 takes the configuration written for tile 1
``registers``       pass       pass
``malformed``       pass       pass
``labels``          fail       fail       tile 0 takes the strong thresholds written for tile 1
``fallback``        fail       fail       tile 0 takes the cutoff written for tile 1
``events``          pass       pass
``reset_core``      pass       pass
``reset_control``   fail       fail       a tile starts one cycle after the control reset has acted
``reset_both``      pass       pass
=================== ========== ========== =========================================================================

The workload run prints 8 lanes, a tile interval of 2,619 cycles (2,617 in the four-state simulator), an output offset of 2,103 cycles for every tile behind the first and ``SOLVE_CYCLES_MAX`` of 168. In the labels run every pathological map gives the model's labels and records, and no interval exceeds 2,850 cycles.

Each failure was traced to the design from the ports:

- In the fallback run, tile 0's region peaks (-1234, 518 and -271) are exactly those that the model gives with the cutoff of 500 that was written for tile 1 about 30 cycles after tile 0 started. In the labels run, tile 0's trailer is the model's under the strong thresholds written for tile 1, while its label beats are its own. Only the first tile after a reset is affected, and only when the next tile loads while it runs. The same tile sent alone keeps its snapshot.
- In the snapshot sweep of the reset_control run, the tiles whose last beat was offered 3 and 4 cycles after the control reset pin fell (one cycle after the reset acted, on each phase) were started, and their labels are the model's under the register reset values.
- The offset of the first tile in Verilator depends on the start state. From an all-zero start it is 2105 cycles, from random and all-ones starts and in the four-state simulator it is 2103, like every later tile. Some state that the reset does not set therefore reaches the tile start.

These misses are listed in ``tb/pending``. Every kind of check was also seen to fail once on a deliberately corrupted copy of the expected files (a label, a map entry, a record, the summary's fallback flag with the ``EVENTS`` check, ``tuser``, a trailer one record shorter, an expected beat that never comes, a good tile marked malformed, another cutoff in the table). The checks that no expected file feeds (interval, AXI4-Lite response, watchdog, reset windows, output stability and unknown values) were seen to fail in a scratch copy of the testbench that tightened each rule. Neither the corrupted files nor the scratch copy are kept. Coverage was not run here; mutants are in the next section.

The dense_maps run was added after these results. On the RTL of commit 3775d50 at four lanes, with the testbench of commit 167b718, it fails, in Verilator and in the four-state simulator alike: the forking bands take 5,302 cycles against the limit of 4,898, while every output beat of its eight tiles equals the model's. The per-tile intervals and the cause are in the run record Dense maps, and the miss is listed in ``signoff/pending``. While it fails, sign-off measures neither coverage nor mutants, because both need every run to pass.

Labeler unit testbench
----------------------

The labeler and the output formatter have a testbench of their own in ``tests/unit/labeler``, written from the labeler section of the specification. Its runner generates 26 class maps with the reference model and drives them through ``sdd_labeler`` and ``sdd_output`` at eight and four lanes, with the output always ready, ready half of the time at random, or low one cycle in eight. Every beat, ``tuser``, ``tlast``, ``labels_done`` and event pulse is compared with the model. The runner builds the testbench in Verilator, or in the four-state simulator with ``--simulator four-state``, and exits with 0 on a pass, 1 on a reported failure and 2 when it could not run to the testbench's summary.

For every tile the testbench prints the stall cycles of the pass, the pass length, the label offset, the trailer length and the largest number of region table entries valid at once (the region engine's ``entry_valid``). A tile's entries are all freed before the next tile's first group arrives, so they count for the tile whose group arrived last. The runner prints beside each peak the live regions that a model of its own gives for the map, and it fails a tile when

- the output was always ready and the stall exceeds the bound of the tile's label count (``stall_bound`` in the reference model),
- the peak exceeds 32, the bound of the labeler section (Region engine, Table size),
- the peak is below the model's live regions, which a table that holds an entry for every open region cannot show.

The testbench also fails, in any tile, where a merge port and a deposit port of the region table write the same entry for one group, because the labeler section gives a merge port only to a region that merged without a deposit.

The model (``region_bound.py``) counts the live regions after each group. A region is live when it has a run of the upper row that ends in a later group, a run of the current row that ends in this group or an earlier one, or when it is the block open at the group's right edge (the carry). Regions join only through pixels up to the group's last column, and pixels with label 0 count as blank. On random, dense, forking and owing maps at both lane counts it agrees group by group with a count of the 4-connected components of the pixels seen so far.

Worst-case maps
~~~~~~~~~~~~~~~

No map has more than 32 live regions. A region that lives only in the carry has a current run over the last column of its group, so the slot of that column pair holds no run end, and the carry and the 32 slots hold at most 32 regions together. Two maps reach 32:

============================ ======= ========= ================================================================
Map                          Labels  Overflow  Reaches 32 live regions
============================ ======= ========= ================================================================
checkerboard of eight rows   255     yes       after every group of rows 1 to 6
carried regions              109     no        after every group edge at both lane counts, with the carry's region in no slot
============================ ======= ========= ================================================================

The carried regions map has stripes one pixel wide on every other column. In the upper half a new run starts at a group edge in one row after another, and in the lower half a stripe is carried over a group edge in turn, so the carry holds a new region in one half and an open one in the other. Before any build the runner checks both maps with the reference model. Their flags must be those that the model's classification gives under some four thresholds, the carried regions map must label every pixel, and each map must reach what the table says. Otherwise the run exits with 2, because the bound would go untested.

Results
~~~~~~~

On the RTL of commit f226b40 the runner passes at eight and four lanes, in Verilator (under a minute) and in the four-state simulator (about 5 s), and both simulators print the same tile lines. Every tile's peak equals the model's live regions.

=================================================================== ======== ========
Map                                                                 8 lanes  4 lanes
=================================================================== ======== ========
32 stripes, 255 single pixels and a scratch, worst merge map        32       32
checkerboard of eight rows (twice), carried regions                 32       32
dense random pixels, 45%                                            19       19
forking bands, nested ends and their mirror, fork rows              16       16
random sparse pixels, 15%, back-pressure                            13       13
random sparse pixels, 8%, owing merges                              10       10
nested arches, arch ends                                            8        8
random blobs                                                        7        7
groove and burr                                                     6        6
5 stripes, paid twice                                               5        5
scratches                                                           4        5
long runs                                                           3        3
combs, full tile                                                    1        1
empty tile                                                          0        0
=================================================================== ======== ========

The carried regions map stalls the pass by 23 cycles at eight lanes and 15 at four, against bounds of 81 and 54 for its 109 labels.

The maps fill the table to ``32 + LANES/2`` entries, 34 at four lanes and 36 at eight, because no group of theirs frees more than ``LANES/2`` entries. In a scratch copy of the RTL with one entry fewer (33 and 35), the engine's assertion that a group finds a free entry fails. The assertion stops the simulation before the testbench's summary, and the runner then exits with 2.

Each check of the runner was seen to fail once:

- in scratch copies of the testbench, with the valid bits of the release 1.1 arm table in place of the region table (every tile with live regions fell below the model and the run exited with 1, while every beat matched), with the count raised by two (six tiles above the bound of 33 that the runner had then; with the bound of 32, the count raised by one fails the six tiles that reach 32 at four lanes) and with the width check against one entry more (the testbench stopped, exit 2),
- on altered maps, with a reach of 33 given for the checkerboard, both runs over group edge 27 removed from the carried regions map, a weak pixel whose residual exceeds a strong one's, a map that needs more than 255 labels and a map missing from the list, each with exit 2,
- on altered tile lines, with a peak of 34, a peak below the model, a stall above its bound, a missing tile line and the release 1.1 wording,
- with the model's module missing, which exits with 2.

Reset and status port tests
---------------------------

Three testbenches in ``tests/unit/ports`` (``run.sh [--rtl DIR] [TEST ...]``, Verilator) drive the whole RTL at its ports and check the interface specification's rules on resets and on ``STATUS.BUSY``. They were written from the interface specification's Resets and Registers sections.

- ``tb_core_reset_ports`` loads flat tiles back to back with ``s_axis_tvalid`` high in every cycle and asserts ``core_rst_n`` alone for 4 cycles, in 32 runs with the sink ready, the reset falling 0 to 31 cycles after a trailer beat, and in two with the sink stalled on a trailer beat and on the summary beat. ``s_axis_tready``, ``m_axis_tvalid``, ``m_axis_tlast`` and ``m_axis_tuser`` must be low from the second core_clk edge after the assertion until the first edge after the synchronized release.
- ``tb_control_reset_tile`` holds a tile at its last beat and asserts ``s_axil_aresetn`` alone, with the last beat offered from one core cycle later in each run, from A0 + 1 to A2 + 12. A beat offered up to the edge at which the core sees the reset (A2, four core edges after A0) must be taken at once, and a later one must be refused, through the release and while ``CTRL.ENABLE`` is back at 0 after it.
- ``tb_status_busy`` processes one tile and takes ``m_axis_tready`` low with one, two, three or four trailer beats left, and reads STATUS 40 cycles later: BUSY must be 1 while any beat of the trailer is pending, and 0 after the summary beat.

``make fault-tests`` (and ``make v2-fault-tests`` on the version-2 copy) runs each on the RTL, where it must pass, and on a copy with one patch of ``tests/faults/`` that puts its fault back, where it must fail (``scripts/mutant_tests.sh`` with the table ``tests/faults/tests.txt``): ``port_reset_late.patch`` clears the port flops by the units' own resets, ``input_without_control_warning.patch`` leaves the control reset's warning out of ``s_axis_tready``, and ``busy_without_output.patch`` drives BUSY from the sequencer and the labeler alone. On the RTL of commit db9000c both targets printed ``3 caught, 0 missed``, each test passing on the RTL in 22 to 27 s and failing on its patch. CI runs both.

The loader's unit testbench (``tests/unit/infra``) drives its port reset on its own, as the warnings do, and checks that ``s_axis_tready`` is low from it, that no last beat is taken while it is low and that a tile interrupted only by it is loaded whole. The output's (``tests/unit/output``, section Mutants) checks the port and ``pending``.

The AXI4-Lite slave's ready and valid outputs are not cleared by the control reset's warning: they fall at the edge at which the reset acts (interface specification, Resets: low during the reset), so an address or data beat can still be taken at the edge where the core sees the reset and is then lost with the slave's state. The AXI4-Lite master shares ``s_axil_aresetn`` and abandons its transfers at the same reset, and no test checks these outputs between the warning and the reset edge.

Mutants
-------

The sign-off's mutant check (``--only mutants -j 4``) mutates the RTL as Yosys reads it and runs every testbench run on each mutant in Verilator. The region engine is mutated like every other unit (see Part-selects in the mutant bench below).

Draw on the mended RTL
~~~~~~~~~~~~~~~~~~~~~~

The draw on the RTL of commit db9000c, with the mends of the reset and status faults at the ports, gave these results in ``signoff run signoff/rubavu_sdd.toml --only lock,design,bench,coverage,mutants -j 6`` in the working tree:

======= ========== ========= ==================================================================
Draw    caught     bar       survivors
======= ========== ========= ==================================================================
all     27 of 30   26 of 30  13, 23, 30 (one more proved equivalent by the check and replaced)
control 15 of 20   14 of 20  90, 93, 98, 100, 104 (one more replaced)
======= ========== ========= ==================================================================

The survivors are those of the draw on the release 1.2 freeze below. The general draw has one new mutant ahead of them (27, the control synchronizer's last stage inverted, caught by the registers run), so that draw's 14 (the multiplier's stage valid) is now 13 and its 24 (the reducer's clock gate) is now 23, and the mutant table numbers that row 23. Only 100 lies in a file that the mend changed. The proofs were run again on this RTL with the same commands and harnesses, and each ended equal: 13 in 2 s, 30 in 5 s, 93 in 76 s and 100 (in ``tests/mutants/output_events.sv``, which now drives the unit's port reset from the synchronizer's warning) in under a second. ``make mutant-tests`` caught all five rows, 23, 90, 98, 100 and 104, and ``make v2-mutant-tests`` all five on the copy.

Draw on the version-2 copy
~~~~~~~~~~~~~~~~~~~~~~~~~~

Version 2 changes three files of the RTL in the copy that ``make v2-source`` builds: the top level, the register file and the output unit. The mutant check of the version-2 configuration ran on that copy, together with the lock, design, bench and coverage checks, and passed both bars:

======= ========== ========= ==================================================================
Draw    caught     bar       survivors
======= ========== ========= ==================================================================
all     27 of 30   26 of 30  14, 24, 30 (one more proved equivalent by the check and replaced)
control 15 of 20   14 of 20  90, 93, 98, 100, 104 (one more replaced)
======= ========== ========= ==================================================================

The survivors are the changes of the draw on the release 1.2 freeze, under the same numbers. Only 100 lies in a file that version 2 changes, and it is the same change as before, the fit-fallback event flop without its reset. We answered each survivor again on the copy's RTL:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Mutant
     - Answer on the copy
   * - 14, 30, 93
     - Proved equal with the same tops, patches and harness as on the frozen RTL, now with ``scripts/prove_mutant.sh --rtl build/v2/rtl``. The files of the three units are the same in the copy. 14 ended ``Networks are equivalent`` in 3 s, 30 ``UNSATISFIABLE`` in 36 s (34 s of it building the miter) and 93 ``Networks are equivalent`` in 56 s. The same commands on the frozen RTL took 3, 31 and 57 s and ended the same way.
   * - 24, 90, 98, 104
     - Caught by their unit tests on the copy's RTL (``make v2-mutant-tests``, see Unit tests of the survivors). Every patch of the table applies to the copy.
   * - 100
     - Caught by the output unit's testbench below, on the copy and on the frozen RTL (row 100 of the table). The proof of release 1.1's 99 also holds on the copy: ``fit_fallback_no_reset.patch`` in the harness ``tests/mutants/output_events.sv`` ended ``Networks are equivalent`` in under a second. The harness leaves the new ``event_defect_found`` port open. On the copy the fit-fallback flop taken from bit 8 fails at frame 17, and the harness without its reset mask at frame 14, as on the frozen RTL.

The change to mutant 100 is hidden at the block's ports, because the register file takes the events into flops that the same core reset holds cleared. With the change, the output unit itself sends a fit-fallback pulse in the first cycle of a core reset when the edge at which the reset acts takes a summary beat with the flag set. The testbench in ``tests/unit/output`` (``run.py --rtl DIR``) puts the unit behind the core reset synchronizer, as in the block, and runs it in Verilator from four start states of every flop: all ones, and random two-state values from seeds 1 to 3. Each run sends 54 tiles of 512 label beats, 32 map beats, 0 to 255 records and a summary beat, with random gaps and back-pressure, and asserts the core reset 70 to 85 times for 4 to 10 cycles. Most resets are aimed at a summary beat with all three flags or at a tile's 512th label beat, and the sink then holds ready low until the synchronizer's warning (17 to 25 resets of a run). For each reset the port flops are cleared either by that warning, as in the block, or by the unit's own reset, chosen at random; in the second case the edge at which the unit's reset falls takes the beat. While the unit is in reset no pulse, no ``m_axis_tvalid``, ``m_axis_tlast`` or ``m_axis_tuser`` and no ``pending`` may leave it, the port must be quiet from the warning on, and otherwise ``pending`` must be high exactly while a beat is held. Every pulse must follow its beat by one cycle, and beats must leave in order and stay unchanged while stalled. On the version-2 unit, which the runner tells by its port list, ``event_defect_found`` is checked too.

The testbench passes on the frozen RTL and on the copy. ``fit_fallback_no_reset.patch`` moves the flop into a process of its own without the reset, and applies to both. The check's note says only that the flop is never reset, and the variant that holds its value through the reset, among the scratch variants below, covers the other reading. ``output_fallback_reset.patch`` of release 1.1 makes the same change, but its context holds lines that version 2 changes, so it does not apply to the copy and stays with the earlier proofs. The testbench fails on the mutant in every start on both, with 13 to 20 failures a run, and from all ones the first is ``FAIL cycle 4: event_fit_fallback is 1 in reset``. It also failed on scratch variants that were not kept: the flop holding its value through the reset, the event taken from bit 8, ``labels_done`` one beat early, the label-overflow flop without its reset, a tile-done pulse that stays high under back-pressure, the slice sending the input beat instead of its spare, and, on the copy, ``event_defect_found`` taken from bits 7:1. A folder without the unit ends with status 2. The four-state simulator ran the testbench once on each RTL from an unknown start: both passed, and the mutant failed on both with 19 failures.

Draw on the release 1.2 freeze
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The draw on the RTL of the release 1.2 freeze (commit 31d845d, the region engine with its region table) gave the same result in ``signoff run signoff/rubavu_sdd.toml --only mutants -j 4`` in the working tree and in the whole sign-off of the ``make signoff`` of release 1.2:

======= ========== ========= ==================================================================
Draw    caught     bar       survivors
======= ========== ========= ==================================================================
all     27 of 30   26 of 30  14, 24, 30 (one more proved equivalent by the check and replaced)
control 15 of 20   14 of 20  90, 93, 98, 100, 104 (one more replaced)
======= ========== ========= ==================================================================

Six survivors are the changes of release 1.1's draw under new numbers, in units whose RTL did not change: 14 is release 1.1's 15 (the multiplier's stage valid), 24 the reducer's clock gate, 30 the upper RS bank's bit 15, 93 release 1.1's 92 (field T1's sign digit), 100 release 1.1's 99 (the fit-fallback event's reset) and 104 the label stage's first-group flag. Their answers stand (table below). The proofs were repeated on the frozen RTL with the same commands and harnesses and each ended equal: 14 in 3 s, 30 in 32 s, 93 in 53 s and 100 in under a second. The first try of 100 named the output unit itself as the top instead of its harness and ended ``Networks are not equivalent`` at frame 3, as the harness's reason says it must. 24 and 104 are caught by their unit tests (``make mutant-tests``).

Two survivors are new, both in the region engine, and unit tests catch both:

.. list-table::
   :header-rows: 1
   :widths: 8 34 58

   * - Mutant
     - Change
     - Answer
   * - 90
     - ``deposit_region[6]`` stuck at 0, read only where a region is found to have merged without a deposit.
     - Caught by the labeler's unit testbench (four lanes), whose check of the table ports follows the labeler section: a region gets a merge port only when it merged without a deposit, so no merge port may write the entry that a deposit port writes for the same group. The flag only decides whether a region that merged and took the right-edge deposit also gets a merge port, and that port writes the same sum to the same entry as the deposit's port, so the mutant changes no output. ``deposit_region_stuck.patch`` reads the flag as the pair of deposit 2 and item 0, and the testbench fails on it with ``FAIL merge port 3 and deposit port 2 both write entry 0 at cycle 9994``. It passes on the clean RTL at both lane counts, in Verilator and in the four-state simulator. Proofs of equivalence stayed undecided: ``scripts/prove_mutant.sh WORK sdd_labeler_engine tests/mutants/deposit_region_stuck.patch`` ended ``Networks are UNDECIDED`` after 570 s, and the equivalence tool (``tools/mutant_equivalence.sh``, mode replace with the registers free, 900 s budget) INCONCLUSIVE after 786 s, because the mutant's ``pending_write[3]`` differs in reachable states.
   * - 98
     - In the writes of ``entry_root``, the value after the loop over the deposits stuck at 0, which drops the root of an entry that one deposit position takes for one of the 34 entries.
     - Caught by the labeler's unit testbench (four lanes) on its map ``shifted checkerboard``. The check's mutated netlist gates the write ``entry_root[27] <= deposit_root[0]``, so entry 27 keeps its old root when a run that ends in a group's first pair starts a region there (``entry_root_27.patch`` makes the same change). In the checkerboard the first pair's regions take even entries only. Without the pixel at row 0, column 2 the free entries fall one place later, and the pixel at row 1, column 61 takes entry 27, which held the region of row 0, column 56. The mutant then closes the new region at that old root's address, and the testbench fails on five trailer beats of tile 25, the first ``FAIL tile 25 beat 571``. It passes on the clean RTL at both lane counts. ``make mutant-tests`` runs it as a row of its table.

Release 1.1's draw
~~~~~~~~~~~~~~~~~~

The draw on release 1.1's frozen RTL (commit 1cc5432, the engine with its arm table) gave these results in the whole sign-off of the frozen layout, and then with the testbench that added two tiles to ``dense_maps``, in the whole run of the 150 MHz configuration (run record Sign-off runs):

============================ ========= ========== ========= ======================================================================
Run                          Draw      caught     bar       survivors
============================ ========= ========== ========= ======================================================================
frozen layout, 145 MHz       all       27 of 30   26 of 30  6, 24, 30 (14 and 18 proved equivalent by the check and replaced)
frozen layout, 145 MHz       control   15 of 20   14 of 20  92, 98, 100, 104, 105 (96 proved equivalent and replaced)
new tiles, 150 MHz database  all       28 of 30   26 of 30  24, 30 (14 and 18 replaced)
new tiles, 150 MHz database  control   16 of 20   14 of 20  92, 98, 100, 104 (96 replaced)
============================ ========= ========== ========= ======================================================================

The ``make signoff`` of release 1.0 gave 28 of 30 and 16 of 20 with the same survivors in both configurations (run record Release 1.0). Three survivors of the first run lie in the region engine and are answered in their own section below, and the new tiles catch two of them. The other five are the same changes as in the earlier draw at commit 6748225, in units that have not changed since, and are answered in the table below (this draw's 98 is the earlier 99, and this draw's 14, which the check replaced, is the earlier 15). The proofs were repeated on the frozen RTL, in the tree of commit e6350d7, with the same commands and harnesses (for example ``scripts/prove_mutant.sh WORK rs_bank tests/mutants/rs_bank_bit15.patch tests/mutants/rs_bank.sv``), and each ended equal: 14 in 2 s, 30 in 3 s, 92 in 56 s and 98 in under a second. 24 and 104 are caught by unit tests.

Survivors outside the region engine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each survivor is kept as a patch in ``tests/mutants/`` that makes the same change in the RTL. ``scripts/prove_mutant.sh [--rtl DIR] WORK TOP PATCH [HARNESS]`` proves the patched unit equal to the unpatched one, in the RTL folder ``rtl`` or the one that ``--rtl`` names. It reads both copies with Yosys, together with the kit's SRAM models and the clock gate model, and turns clocks, gated clocks, latches and asynchronous resets into logic of one global clock, so the clock inputs toggle freely. Every flop, latch and memory word starts at zero, which is the sign-off's own rule for replacing a mutant, and ABC's ``dprove`` decides the miter. A harness file gives a unit the surroundings that it has in the block, where the unit alone would show a difference that the block hides.

We tried the equivalence tool first. ``tools/mutant_equivalence.sh`` synthesizes the patched RTL with every register kept and proves that netlist against the unpatched RTL. On the multiplier of mutant 15, with its reset named, it ended INCONCLUSIVE after 532 s at a budget of 600 s, with 62 compare points open. On the whole block with mutant 99 and both resets named (``tools/mutant_equivalence_top.yaml``) it ended INCONCLUSIVE after 828 s at a budget of 900 s. The open tools therefore stand in for these proofs.

.. list-table::
   :header-rows: 1
   :widths: 8 34 58

   * - Mutant
     - Change
     - Answer
   * - 15
     - Solver multiplier's stage valid stuck at 1 (``multiplier_stage_valid.patch``), so the product register loads in every cycle.
     - Proved equal at ``sdd_float_multiplier`` in 1.4 s. The stage registers change only at an edge that also sets the stage valid, so the extra loads repeat the value already held.
   * - 24
     - Reducer's clock gate held open by its test enable (``reduce_gate_open.patch``).
     - Caught by ``tb_unit_gates`` (``tests/unit/top``), a testbench of the whole RTL as written that checks the specification's rule that each unit gates its own clock while it is idle. In functional mode it reads the enable term of each of the 13 unit gates and fails on a gated edge while that term is low, and every unit must give no gated edge in 256-cycle windows before the first tile, in an input gap of the first tile, between tiles and after the last tile. On the mutant it fails with ``FAIL u_reduce: gated edge at cycle 14 with its enable term low``, and the reducer gives 256 edges in each idle window. It passes on the clean RTL. The mutant changes no output at the block's ports, since the registers that it loads between valid words are not read then, so the top-level testbench cannot catch it. Earlier proofs of equivalence in the harness ``tests/mutants/reducer_rows.sv`` stayed undecided after 1,500 s (ABC's ``dprove``) and 1,800 s (``pdr``).
   * - 30
     - Bit 15 of the read register of the first set's upper region-statistics bank stuck at 0 (``rs_bit63.patch``).
     - Proved equal in the harness ``tests/mutants/rs_bank.sv`` in 3 s, with ``rs_bank_bit15.patch`` making the same change to the one bank there. The labeler writes that bank from ``{31'd0, strong_flag, record[63:48]}``, and every region record is built with bits 63:57 at zero, so bit 15 of a written word is always 0. With bit 15 written from an input the proof fails at frame 5. The proof starts the memory at zero. From other power-up contents the two designs differ only where the trailer reads a word that was never written, and that the trailer reads only records written in the same tile is argued from the RTL, not proved. The whole labeler with ``rs_bit63.patch`` stayed undecided after 2,400 s.
   * - 92
     - Sign digit of field T1 captured at every digit but the seventh (``fold_last_fill.patch``).
     - Proved equal at ``sdd_solver_fold`` with every input free, in 49 to 59 s. Both sums of T1 are rings of seven digits, so its eighth digit, the sign, never reaches a sum.
   * - 99
     - Output unit's fit-fallback event flop without its reset (``output_fallback_reset.patch``).
     - Proved equal in the harness ``tests/mutants/output_events.sv`` in 0.1 s. It puts the output unit behind the core reset synchronizer in functional mode and counts the events only while the core reset is released, because the register file takes them into flops that the same reset holds cleared. Without that mask the proof fails at frame 14, since the flop can carry a 1 into the first cycle of a reset.
   * - 104
     - Label stage's first-group flag cleared in every cycle without a load and kept through a blank load (``label_first_hold.patch``).
     - Caught by the label stage's unit testbench (``tests/unit/label_stage``). The flag matters only while a tile's first group waits in stage one. In the block that never happens, because the labeler's input FIFO holds the next tile until the previous summary beat has been taken, and the proof at ``sdd_labeler`` stayed undecided after 1,800 s. The stage's own handshakes allow it, so the testbench presents each tile's group (0,0) at once behind the previous tile's blank row, and the engine takes nothing for 1 to 5 cycles after it, so stage two keeps the blank row's last group and the first group waits. Labels, counts, overflow and label beats are compared with the reference model. On the mutant the first error at four lanes is ``entry 1040 (y 0, group 0): label count 255 overflow 1, expected 0 0``, with 23,848 failures at four lanes and 9,920 at eight. The clean RTL passes at both. With the waits taken out, in a scratch copy of the runner, the mutant passed, so the test depends on the wait.

The script was seen to fail on wrong variants of the proved mutants: a multiplier that loads on the input valid (frame 13), the same change as mutant 92 made to field T0 (frame 21), the fit-fallback event taken from the label-overflow bit (frame 17), the unmasked output harness (frame 14) and the upper bank written with a free bit 15 (frame 5).

Survivors in release 1.1's region engine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The check's own proofs of 6, 100 and 105 ended without a result. We repeated each mutant's run from the check's bench (``mutants/runs/NUMBER.log.cmd``, with ``+test=dense_maps``) on the case files of the new tiles below, with no mutant on as well.

.. list-table::
   :header-rows: 1
   :widths: 8 34 58

   * - Mutant
     - Change
     - Answer
   * - 6
     - ``takers_above[2]`` stuck at 1 in ``arm_taken``, for arm table entry 17 only.
     - Caught by the ``dense_maps`` run. Entry 17 is taken wrongly only when it is the third free entry, so exactly 15 of entries 0 to 16 must be in use while a group takes two entries or fewer. In the earlier maps the table grows by two entries a group, so it never holds exactly 15. The new tile of fifteen nested arches ends its left arms in row 47 and fills entries 0 to 14. The wrong entry then has root 0, which no item matches, so it is never freed and the engine never reports done. The run fails on the watchdog after 8 of 11 tiles.
   * - 100
     - ``l_take`` stuck at 0 as the load enable of ``os_matched``.
     - Caught by the labeler's unit testbench (``tests/unit/labeler``, four lanes, every flop starting at zero). The flops keep their power-up value. The mutant bench starts every flop at all ones (``+verilator+rand+reset+1``), and with ``os_matched`` at all ones the sums are unchanged, because ``os_entry`` is loaded with the empty bundle wherever ``matched`` is 0, so no top-level run can catch it there. This was argued from the RTL, not proved. From a start of zeros the owed entries are never added: the unit testbench fails with 7,812 failures in 24 tiles, all in trailer and record beats, the first ``FAIL tile 5 beat 512``, and nine tiles end short. It passes on the clean RTL.
   * - 105
     - ``entry_take`` stuck at 1 as the load enable of ``e_blank``.
     - Caught by the ``dense_maps`` run. ``e_blank`` then follows the label stage's entry while the hold stage waits. It can differ only when row 63's last group waits in the hold stage with the first blank group behind it, and the closes of that group then take row 63 as their last row. The new tile has single pixels on every other column of rows 60 and 62. Every group of rows 61 and 63 closes two regions and holds the stages for a cycle after it, so the last group waits. Its two pixels in row 62 are strong, which gives them records. The run fails with two record beats whose ``y_max`` is 63 instead of 62.

With no mutant on, the run passes with all 11 tiles and prints the same figure as before (``FIGURE dense_tile_interval_cycles 4792``). The mutant check of the whole 150 MHz run, with the new tiles, caught 6 and 105 and left 100. The earlier draw's engine survivors (4, 95, 105 and 108 at commit 6748225) were drawn on the engine before the arm table, and the draw on the frozen RTL does not contain them.

Unit tests of the survivors
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's mutant check counts only the top-level testbench, so it still lists the survivors that unit tests catch. ``make mutant-tests`` runs those unit tests from the table ``tests/mutants/tests.txt`` (``scripts/mutant_tests.sh``). For each row it runs the test on the clean RTL, which must pass, and on a copy of the RTL under ``build/`` with the row's patch applied, which must report a failure. A patch that does not apply or changes nothing, a build or a run without a result and a time-out (120 s) count as misses. ``make signoff`` and the CI script run it. On the frozen RTL of release 1.2, with the rows of mutants 98 and 90 added, it printed:

.. code-block:: text

   24  caught  reduce_gate_open.patch: clean RTL PASS in 12 s, mutant FAIL in 12 s
   104  caught  label_first_hold.patch: clean RTL PASS in 9 s, mutant FAIL in 8 s
   98  caught  entry_root_27.patch: clean RTL PASS in 18 s, mutant FAIL in 18 s
   90  caught  deposit_region_stuck.patch: clean RTL PASS in 18 s, mutant FAIL in 19 s
   4 caught, 0 missed

With row 100 added (the output unit's testbench), ``make mutant-tests`` on the frozen RTL and ``make v2-mutant-tests`` on the version-2 copy (``scripts/mutant_tests.sh --rtl build/v2/rtl``) both caught every row. The copy's run printed:

.. code-block:: text

   RTL build/v2/rtl
   24  caught  reduce_gate_open.patch: clean RTL PASS in 13 s, mutant FAIL in 13 s
   104  caught  label_first_hold.patch: clean RTL PASS in 8 s, mutant FAIL in 10 s
   98  caught  entry_root_27.patch: clean RTL PASS in 20 s, mutant FAIL in 22 s
   90  caught  deposit_region_stuck.patch: clean RTL PASS in 22 s, mutant FAIL in 22 s
   100  caught  fit_fallback_no_reset.patch: clean RTL PASS in 6 s, mutant FAIL in 5 s
   5 caught, 0 missed

The runs took 174 s on the frozen RTL and 142 s on the copy, at 4 threads and one at a time. ``make signoff`` runs both. With ``--rtl`` on a folder without ``files.f`` the script ends with status 2, and a scratch row with ``output_fallback_reset.patch`` is a miss on the copy, where the patch does not apply, and a catch on the frozen RTL.

Release 1.1's table had a row for its mutant 100 (``engine_matched_take.patch``, a change to the orphan stage's ``os_matched``). The region table removes that code, so the row and its patch went with release 1.2. On release 1.1's RTL the table printed ``100  caught  engine_matched_take.patch: clean RTL PASS in 21 s, mutant FAIL in 20 s``.

The script was seen to fail on scratch tables that were not kept: a patch that changes only a comment (``0 caught, 1 missed``), a patch that does not apply, a patch with a syntax error (no result, not a catch), mutant 24 under the smoke test ``tb_top_smoke`` (passes on both), a command that always fails (the clean RTL fails) and a command that outlasts its time limit. ``entry_root_27.patch`` gates the same write that the drawn mutant 98 gates in the check's mutated netlist, and ``label_first_hold.patch`` gives ``a_first`` the same next-state function as the drawn mutant, which was read from Yosys's netlist and not proved. ``tb_unit_gates`` and the label stage's testbench have run in Verilator only, except that the label stage's testbench also passed in the four-state simulator at four lanes.

Earlier draws
~~~~~~~~~~~~~

Before the engine was mutated, the draws on the RTL of commits a0058be and 4415a59 left survivors that tests now catch, and those tests are still in place:

- The trailer's ``linked`` bit of label 187 stuck at 1 whenever a label entry is written. The two hooks below the 200 pits of the labels run merge labels in the same tile, so label 187 is taken as linked and every later final label moves.
- Bit 14 of the integer-to-float converter's leading-zero count stuck at 1, and bit 2 of a negative coefficient's magnitude lost in the conversion to Q19.20. Both are caught by the few-weights tile of the fallback run. With twelve weighted pixels, ``M(0,0)``, which is also the first pivot, lies below 2^14 and is converted unnormalized. A change of 4 in 2^20 to a negative coefficient moves the surface by up to about 0.05 height units, and half the bump pixels lie exactly on ``HEIGHT_WEAK``.
- The test enable of every clock gate stuck at 0, the control reset synchronizer's bypass inverted, and the core reset pin inverted at the core synchronizer's bypass. The reset_both run catches all three in test mode: ``s_axil_aclk`` must follow core_clk in shift, the AXI4-Lite slave must answer once its pin is high, and with ``CTRL.ENABLE`` set ``STATUS.CORE_RESET`` and ``s_axis_tready`` must follow the core pin at both levels.

The generator's checks behind these tests were each seen to fail on a flat tile, on the few-weights tile with cutoff 512 and on the pits without hooks. The draw at 4415a59 also left ``wready`` inverted after a write response, which the current draw no longer contains and which has no test, because the interface specification gives no rule for the ready outputs outside reset.

Test mode is exercised only as far as the specification states it. The interface specification says no more than that ``test_mode`` and ``scan_en`` are 0 in functional operation. The specification (Clocks, resets and modes) adds that the test enable of every clock gate is ``test_mode`` or ``scan_en``, that in shift the divider's gate passes core_clk, and that in test mode the reset synchronizers are bypassed. The reset_both run checks these three statements, the bypass for each reset pin and, for the core pin, at both levels. The scan chains are inserted by the layout flow and are not in the RTL, so shifting itself is not simulated. In a netlist with chains, the 16 shift cycles load the flops from ``scan_in``, which the testbench holds at 0, and the run applies both resets afterwards. This was not run on a netlist here.

Part-selects in the mutant bench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant bench does not simulate the RTL as written. Yosys reads the design (``read_slang``, ``proc``, ``flatten`` and light clean-up), each mutant goes into that netlist, and Yosys writes it back as Verilog, which Verilator builds with the testbench. The sign-off's mutants folder holds each of these commands (``read_slang.ys``, ``mutated.log.cmd`` and ``bench0/build.log.cmd``).

Yosys reads a write through an indexed part-select with a variable base as the data shifted up by the base under a mask. Its Verilog writer gives that shift as a select of the narrow data word at minus the base. The smallest module that shows the effect is ``tests/unit/part_select/part_select.sv``:

.. code-block:: systemverilog

   always_comb begin
     word = '0;
     word[4 * base +: 4] = data;
   end

Yosys writes it back as follows (``_11_`` is ``data``):

.. code-block:: verilog

   assign _00_ = 32'd4 * { 30'h00000000, base };
   assign _01_ = - $signed({ 28'h0000000, _00_ });
   assign _02_ = $signed(_01_) < 0 ? 4'hf << - _01_ : 4'hf >> _01_;
   assign _03_ = - $signed({ 28'h0000000, _00_ });
   assign _04_ = _11_[$signed(_03_) +: 16];
   assign word = _04_ & _02_;

``tests/unit/part_select/run.sh`` simulates both texts with ``data`` at 0xA and prints ``word`` for each base:

============================== ======== ======== ======== ========
Reading                        base 0   base 1   base 2   base 3
============================== ======== ======== ======== ========
RTL, Verilator                 000a     00a0     0a00     a000
RTL, four-state simulator      000a     00a0     0a00     a000
written back, Verilator        000a     0000     0000     0000
written back, four-state       000a     00a0     0a00     a000
============================== ======== ======== ======== ========

The language standard decides between them (IEEE 1800-2017, Vector bit-select and part-select addressing, 11.5.1). A part-select that is partly out of range reads x for the bits out of range and the in-range bits in place, and a write changes only the bits in range. For base 1 the written-back select ``_11_[-4 +: 16]`` therefore holds ``data`` in bits 7 to 4 and x elsewhere, and the mask keeps bits 7 to 4, which gives 0x00a0. The RTL is right, and so is the text that Yosys writes. Verilator misreads that text. It warns that the 34-bit index is cut to the two bits that a 4-bit word needs (WIDTHTRUNC) and selects from the cut base, so for every base that is a multiple of 4 it returns ``data`` at bit 0, and the mask then clears it. The four-state simulator reads the written text as the standard does, and so did Icarus Verilog in a scratch run. A non-blocking write in a clocked block (``word[4 * base +: 4] <= data``) was read the same way in a scratch run, and that copy is not kept.

The region engine had four such writes: ``upper_mask`` and ``row_mask`` in the hold stage, ``eq_push_data`` and ``group_slots``. With the engine's ``[[mutants.keep]]`` entry removed in a scratch copy of the sign-off configuration, the mutant check on the RTL of commit 3775d50 stopped before any mutant: with no mutant on, the workload run got 0 for the first map beat of tile 0 where 0302010101010100 was expected, because the four writes kept only what they wrote at base 0. The RTL is not at fault, so the four writes were rewritten in commit 14f49cc as loops over constant bases (``upper_mask``'s write lies inside the test for the last group, so its base is that group's). Nothing else in the engine changed.

``tools/engine_equivalence.sh`` proves the rewritten engine equal to its previous RTL. It synthesizes the new RTL with every register kept and proves that netlist equal to the previous RTL and to the new one. It was run as ``THREADS=4 tools/engine_equivalence.sh WORK ff3a088`` and again with ``8`` added for eight lanes, and all four proofs ended EQUIVALENT with exit 0 in under 10 s each. Both references carry x where a group's slot read can pass the end of its word at four lanes, so x is taken as any value that serves. A scratch copy that never wrote the last group's bits of ``row_mask`` also proved equal, because ``upper_mask`` takes that group from ``e_current`` directly, so those four flops are never read. A copy whose group mask also selected slot 0 failed at ``eq_push_data[0]``. The labeler unit testbench (``tests/unit/labeler/run.py``) passed at four and eight lanes, in Verilator and in the four-state simulator, on the RTL of 3775d50 and on the rewritten engine.

Layout checks of our own
------------------------

The sign-off command does not simulate the scan chains, start the netlist from an unknown state or measure the starting utilization, so ``make own-checks`` runs short scripts of ours on the built layout, and ``make signoff`` runs them after the command. Each fails on an input that it cannot read or a simulation that does not finish.

=================== ================================================================================================
Check               Rule
=================== ================================================================================================
scan flush          on the final netlist in shift (``test_mode`` and ``scan_en`` high, resets high, 20 ns), a walking 0011 pattern shifted through each of the 16 chains, traced from ``scan_in`` to ``scan_out``, returns bit for bit after exactly the chain's length
four-state reset    from an all-X start with both resets held 8 core_clk cycles, no ready, valid, ``irq``, ``m_axis_tlast``, ``m_axis_tuser`` or ``s_axil_aclk`` is unknown from the end of the reset to 32 cycles after its release, on the final netlist and on the RTL, once for each starting phase of the divider
utilization         the synthesized cells (flops counted as scan flops) and macros fill the placed core to 62% within one point, and the placed figures are printed
IR feed points      the IR check is fed where the chip's TopMetal2 straps cross our TopMetal1 stripes, as the integration notes state
clock-path slew     measured only if the constraints set a clock transition limit, and they do not
=================== ================================================================================================

The figures on the layout of commit cbf69af are in the run record Own checks on the layout of the current RTL. The scan flush and utilization pass. The four-state reset check failed there on the netlist and the RTL. The divider's toggle flop has no reset, because axi_clk must run through every reset, and either phase is valid. From X its inverter feedback never resolves in a four-state simulator, so the check now gives the toggle each phase in turn at the first edge and leaves every other flop unknown. ``m_axis_tlast`` and ``m_axis_tuser`` had no reset and now reset to 0. With both changes the RTL passes in both phases, and the netlist of cbf69af fails only on those two outputs.

Assumptions
-----------

Where the specifications are silent, the testbench assumes what an integrator would expect:

- Bits outside the listed fields read 0 and ignore writes, and ``STATUS`` reads 0 with the core idle and out of reset.
- A read issued after a write's response returns the written value, including a W1C clear of ``EVENTS``.
- ``irq`` follows ``EVENTS & IRQ_ENABLE`` within 4 axi_clk cycles of a write's response and within 8 of a summary beat.
- ``MALFORMED`` is set within 16 core_clk cycles of the beat that ends a malformed tile.
- A late or missing ``tlast`` counts as one dropped tile, with the beats discarded after it.
- The summary's tile number counts complete tiles only.
- A tile starts when its last beat is accepted, and its snapshot is taken then. The testbench writes the next tile's configuration 24 core_clk cycles later.
- After ``CTRL.ENABLE`` is cleared, no beat is accepted later than 8 core_clk cycles after the write's response. After a control reset has acted, no beat is accepted later than 4 core_clk cycles and no tile starts at all.
- The fixed output offset applies to the first tile after a reset as well.

Unaligned AXI4-Lite addresses and requests raised while the control reset is asserted (which AXI4-Lite forbids) are not tested.

Release 1.3
===========

Release 1.3 puts spare cells into the base layout of the frozen RTL (31d845d), rebuilds both version-1 databases with them, and carries version 2 of the function (EVENTS bit 4 DEFECT_FOUND, IRQ_ENABLE bit 4 and ID version 2) to both databases as a metal-only ECO. The RTL, constraints and locked testbench of the base are release 1.2's. Release 1.2 stays buildable from its own commit (cc9149b).

.. image:: routed_layout.png
   :width: 600

Spare cells
-----------

The plan (specification, Spare cells) asks for islands at a pitch of about 150 um that take 1 to 2% of the cell area. An island of the planned 19 cells takes 288.5 um2, so a 150 um grid over the 4.2 mm2 of logic area gives about 187 islands and 2.4% of the cells, with a starting utilization near 62.9%. The grid is therefore 178 x 188 um, which keeps the share under 2%. Grid cells whose centre lies on a macro or its keep-out get an island only where logic would otherwise be more than 200 um from every island, which puts islands into the macro channels.

The first build placed the axi_clk spare flops in the islands near the control pins. The control registers lie about 900 um from those pins, at (1405, 1108) um, so the nearest axi_clk spare was 750 to 950 um from the registers that a change to the control port would touch. The islands within 300 um of the axi_clk registers' middle now hold one flop on each clock.

Figures of the base of this release (``make gds`` at commit 26d510b, ``make check-spares``, ``make check-floorplan``):

============================================ ===========================================
Figure                                       Value
============================================ ===========================================
islands                                      144 (6 with an axi_clk flop)
spare cells                                  2,736, 288 of them flops (6 on axi_clk)
spare area                                   41,543 um2, 1.88% of the netlist's 2.214 mm2
share of the placed cell area                1.70% of 2.437 mm2
nearest island, median                       178 um (42 to 255 um)
reach, farthest logic to its nearest island  169 um on a 10 um raster (208 um on 2 um)
sinks of core_clk in the tree builder's log  17,453 (release 1.2: 17,165)
============================================ ===========================================

Spare cells by kind: 288 each of sdfrbpq_1, nand2_1, nor2_1, inv_1 and dlygate4sd1_1, and 144 each of and2_1, or2_1, xor2_1, mux2_1, a21oi_1, o21ai_1, buf_2, tiehi and tielo.

The island check was seen to fail on a copy of this DEF with island 7_4 moved onto the tb_south mouth, one xor2 removed and a nand2 input opened:

.. code-block:: text

   FAIL  island kinds and counts: island 10_6: 1 sg13g2_xor2_1 missing
   FAIL  gate ties: spare_13_5_nand2_0: B open
   FAIL  flop clock by place: island 7_4 on axi_clk+core_clk 1347 um from the axi_clk registers
   FAIL  clear of mouths, macros and keep-outs: island 7_4 on mouth tb_south (19 cells)
   9 passed, 4 failed

The utilization check was seen to fail on a share that breaks it (three islands at each grid point of a scratch DEF: ``FAIL  starting utilization 65.19% against 62% +/- 1 points``), and it passes on the base at 62.68%.

Base with spares
----------------

=========================================== ====================== ======================
Figure                                      Release 1.2            Release 1.3
=========================================== ====================== ======================
standard cells of the netlist               137,393                137,393
starting utilization                        62.0%                  62.68% with spares
placed utilization, routed layout           65.2%                  64.5% (65.8% in sign-off)
global-route overflow, die / worst mouth    0 / 0                  2 tracks / 0
setup after the tree at 6.666 ns            +0.254 ns              +0.175 ns
setup / hold at 6.896 ns (sign-off)         +0.243 / +0.033 ns     +0.304 / +0.044 ns
power at 145 MHz (sign-off)                 107.3 mW               112.1 mW
IR drop VDD / VSS                           0.084 / 0.082%         0.078 / 0.089%
=========================================== ====================== ======================

Global route of this build ends with 2 tracks of overflow on two gcell edges inside the region engine (Metal3 and Metal5, 21 wires on 20 tracks at x = 2578 um, y = 914 and 943 um), and none at any mouth. A trial build with the axi_clk flops near the pins had none. Detailed routing of the base has no violation. The overflow is listed as open.

The tree has 4,215 clock buffers against release 1.2's 3,949, because an island's two flops seldom share a leaf with the gated registers around them. Sign-off gives 30.3 mW of the 112.1 mW to the clock network. The clock power of release 1.2 was not recorded, so the share of the 4.8 mW added that the spare flops' leaves take was not measured.

150 MHz timing ECO
------------------

``make eco`` ran on a copy of the new base with the margins of release 1.2 (0.06 ns for setup and hold). Its basis is 161,964 instances with the fill cells aside and the 2,736 spare cells in, so 4% allows 6,478. Every spare is held in the start database, and the ECO left each one as it was. Rounds, with the ECO's own extraction at 6.666 ns:

========= ============== ============== =============== ============= ============= ===================== ========= === ========
Round     Setup WNS func Setup TNS func Setup WNS shift Hold WNS slow Hold WNS fast Added/Removed/Resized Touched   DRC Overflow
========= ============== ============== =============== ============= ============= ===================== ========= === ========
0 (start) +0.016         0              +4.123          +0.200        +0.044        0/0/0                 0 of 6478 \-  \-
1         +0.070         0              +4.123          +0.215        +0.061        4/0/4                 8 of 6478 0   0
========= ============== ============== =============== ============= ============= ===================== ========= === ========

Round 0 found four setup ends of the region engine and one of the reducer under the margin, and four control-port outputs under the hold margin (``s_axil_rdata[29]``, ``s_axil_wready``, ``s_axil_awready``, ``s_axil_rdata[18]``, +0.044 to +0.060 ns), which took a delay cell each before their output buffer. Round 1 found nothing under the margins. The run took 212 s.

Version 2
---------

The interface specification's version-2 section, the RTL, the model and the testbench change are four patches in ``eco/v2/``. The testbench patch was written from the specification's section alone, without the RTL patch. On version 1's RTL its new run ``defect_event`` fails with 74 checks in Verilator and in the four-state simulator, and on the patched copy all twelve runs pass in both, with the eleven runs' figures unchanged (4,665, 4,792, 3,640 and 168 cycles). Sign-off's source checks of the version-2 configuration (``--only lock,design,bench,coverage,mutants``) passed, with mutants at 27 of 30 and 15 of 20. The survivors are the same changes as in release 1.2's draw. Survivor 100, the fit-fallback event flop without reset, now has a unit test of the output unit that fails on it, and ``make mutant-tests`` and ``make v2-mutant-tests`` each give 5 caught, 0 missed. Mutants 14, 30 and 93 were proved equal again on the patched copy.

The changed compare points, found against each database's netlist on 8,192 random words and the same on both databases, are ``u_regs.irq``, ``u_regs.s_axil_rdata[4]``, ``[8]`` and ``[9]``, and the new registers ``u_output.event_defect_found``, ``u_regs.events[4]``, ``event_arrived[4]``, ``irq_enable[4]`` and ``clear_mask[4]``. The enables of the three clock gates that clock them (``u_regs.u_core_gate``, ``u_output.u_clock_gate`` and the divider's gate) are unchanged, because the patched RTL keeps version 1's enables (review finding M3). Taking each point's new cone alone gave 65 gates. Building a point as a small function of its old D net where that is cheaper gave 47 gates and 5 flops: a21oi 6, and2 9, inv 3, mux2 6, nand2 5, nor2 10, o21ai 1, or2 7.

Metal-only ECO
--------------

The first mapping put each gate at the middle of its pins, in a chain up the die, and the patch's timing before routing stopped it with -1.363 ns of setup at ``s_axil_rdata[4]`` (func, 6.896 ns, slow corner). A nand2_1 at island 8_6 drove 0.159 pF with a 1.5 ns slew, and the last mux2 stood 400 um north of the flop it fed. Mapping from the loads back, with repeaters at the drivers of the long inputs and taps on the base's buffer trees, passed the timing before and after routing, and those databases went to sign-off, which failed them on electrical (section Sign-off). After the mend the 150 MHz version 2 missed setup after routing at 6.666 ns, by 0.037 ns at ``s_axil_rdata[4]`` and 0.0001 ns at the new defect flop, and the 150 MHz database now gives the nets on setup paths within 0.8 ns the first spares, where the 145 MHz one keeps 0.4 ns. These are the databases signed off, the 145 MHz version 2 built from commit de7d76a and the 150 MHz version 2 from commit 55eec34:

============================================ ======================== ========================
Figure                                       145 MHz, version 2       150 MHz, version 2
============================================ ======================== ========================
spares used                                  95                       96
of them repeaters                            43                       44
nets changed (new, tie nets)                 187 (95, 29)             192 (96, 33)
nets routed again                            185                      190
neighbours moved aside (of those left free)  21 (of 71)               21 (of 77)
longest new net                              728 um                   899 um
longest changed net                          2,433 um (``net14964``)  2,433 um
stretches over 320 um without a repeater     32, up to 1,108 um       33, up to 1,114 um
router violations over the whole layout      0                        0
other nets' wiring against the start         kept to the byte         kept to the byte
time of ``make`` for the database            424 s                    718 s
============================================ ======================== ========================

Spares by kind on the 145 MHz version 2: a21oi 6, and2 11, buf_2 22, inv 21, mux2 6, nand2 5, nor2 10, o21ai 1, or2 8 and 5 flops (150 MHz: buf_2 25 and inv 19). No delay cell was needed. The longest new nets are repeaters' outputs across macro channels, which route longer than the 400 um hop that the mapping allows. The stretches without a repeater are those where no spare repeater was free within the first hop of 200 um from a _1 gate, mostly the read-address nets behind the ports' buffers, and the timing and electrical checks judge them. The longest changed net is an existing read-address net that now also feeds the patch.

The new flops sit 72 to 133 um from their siblings, on the same clock, with their clock arriving within 0.05 ns of the sibling's. Setup slack of the patch's own end points in ns at the slow corner, func mode, before routing (a global route for the changed nets) and after (the database's extraction), and hold at the fast corner after routing:

======================== ======================== ======================== ================ ================
End point                145 MHz at 6.896 ns      150 MHz at 6.666 ns      Hold, 145 MHz    Hold, 150 MHz
======================== ======================== ======================== ================ ================
``s_axil_rdata[4]``      +1.434 / +0.483          +1.696 / +0.927          +0.553           +0.429
``s_axil_rdata[8]``      +2.352 / +1.604          +2.011 / +1.382          +0.411           +0.411
``s_axil_rdata[9]``      +1.790 / +1.120          +1.763 / +1.056          +0.446           +0.533
``irq``                  +4.975 / +4.922          +4.751 / +4.553          +0.299           +0.357
``event_defect_found``   +0.680 / +0.230          +0.605 / +0.242          +0.290           +0.290
``events[4]``            +1.311 / +1.105          +1.655 / +0.900          +0.505           +0.486
``event_arrived[4]``     +1.617 / +1.401          +1.739 / +0.900          +0.482           +0.533
``clear_mask[4]``        +9.558 / +9.535          +8.260 / +8.079          +0.290           +0.281
``irq_enable[4]``        +8.864 / +8.718          +8.407 / +8.326          +0.365           +0.303
======================== ======================== ======================== ================ ================

Routing with every other net held took 0.2 to 0.95 ns off these ends, more than the base's own routing does, because the changed nets go round the held wiring. Every touched end, the moved neighbours' ends included, passes after routing at its database's period at both corners in both modes. At 6.666 ns, which it does not have to meet, the 145 MHz version 2 reads -0.0004 ns at the new defect flop.

Equivalence
-----------

``make equivalence-v2`` proves the patched RTL against its island-kind synthesis (EQUIVALENT in 128 s) and the frozen synthesized netlist with the patch against each routed version-2 netlist, register by register with the new flops' mux read as their clock gate's enable. Sign-off's equiv check of each version-2 configuration compares the same two netlists. The patched RTL against the frozen synthesized netlist with the patch, and the routed version-2 netlist against the island-kind synthesis, stayed undecided in the lanes' ``square_product`` registers after 30 minutes, because those two syntheses build the lanes' multipliers differently and the frozen synthesis stages no longer lead from the patched RTL.

The missing link is the reference, the frozen synthesized netlist with the patch, against the island-kind netlist. With registers paired by name, clock gates taken as enables and both syntheses' stages as hints, the equivalence checker ended INCONCLUSIVE after 2,694 s at three threads, with 195 compare points of the lanes' square products open. Since the equivalence checker failed at this step, an open-tool proof stands in for it (``make equivalence-v2-link``, ``scripts/prove_netlists.sh``). It cuts both netlists at their registers, folds each clock gate's enable into its flops' next state, compares the 19 SRAM macros at their pins, builds the miter in Yosys and proves it with ABC. A register that the sweep and its own proof leave open is proved again case by case on the state bits that a small table names, or else bit by bit, and any timeout leaves it undecided. The full-library synthesis of the patched RTL builds the lanes' adder trees differently from the frozen one too (11,853 full adders against 10,852 at its cell stage), so few inner nodes match and the multipliers are hard for a sweep.

================================================ ======= ====== =============================================
Run                                              Wall    Memory Verdict
================================================ ======= ====== =============================================
equivalence checker, registers paired, 3 threads 2,694 s 5.1 GB INCONCLUSIVE, 195 points open
open-tool proof, whole-register proofs only      2,241 s 6.0 GB UNDECIDED, 39 of the 42 open registers proved
open-tool proof with cases and bits, 3 threads   2,508 s 6.0 GB UNDECIDED, 41 of the 42 open registers proved
same, one patch gate changed (and2 to or2)       544 s   \-     NOT EQUIVALENT at ``u_regs.irq``
================================================ ======= ====== =============================================

The sweep settles all but 770 of the 39,109 compare points, the five new flops among them. The square products of lanes 1 and 2 are proved in 16 of 16 cases of the pixel group ``u_tile_store.pixel_tag[5:2]``, which turns each into a product with a constant. ``u_reduce.group_terms`` is proved bit by bit up to bit 79, and bits 80 to 83 stayed undecided after 300 s each, so the proof ends UNDECIDED and ``make signoff`` leaves it out. Its products multiply the lanes' sums by the group centre's powers, which are free registers here, so no small split turns them into constants. The changed-gate run used the first version of the script. Its later versions were run on that run's miter, where the register ``u_regs.irq`` came out SATISFIABLE bit by bit and case by case, and the latest version was not run end to end. The link therefore still rests on sign-off's rtl check and is listed as open.

Hand-off views
--------------

``make views`` wrote and read back the views of all four databases in 946 s at four threads, each corner in a session of its own (``build/views/145``, ``150``, ``145_v2`` and ``150_v2``), and those of the version-2 databases again in 479 s once they were built again after the mapping's mend. Every read-back found an abstract of 3465.60 x 1723.68 um with 286 signal pins and ``VDD`` and ``VSS`` on TopMetal1, and a Liberty model with 286 pins. Lines of the read-back and of the writing sessions at the slow and fast corners (func mode, ns):

.. code-block:: text

   145 MHz:            views slow: setup 0.246 hold 0.200    views fast: setup 1.217 hold 0.044
   150 MHz:            views slow: setup 0.070 hold 0.215    views fast: setup 0.987 hold 0.061
   145 MHz, version 2: views slow: setup 0.230 hold 0.200    views fast: setup 1.216 hold 0.044
   150 MHz, version 2: views slow: setup 0.070 hold 0.210    views fast: setup 0.986 hold 0.061
   145 MHz, version 2: readback fast netlist rubavu_sdd.v: 342696 instances, 160783 nets, 286 ports
   150 MHz, version 2: readback fast netlist rubavu_sdd.v: 342697 instances, 160788 nets, 286 ports

Each version-2 netlist has the same instances as its start, one more net for each spare that the patch used (95 and 96), and the same ports.

Sign-off
--------

Each configuration ran whole with ``--record``, one at a time, on the databases above (``signoff run signoff/NAME.toml --record``). The base and the 150 MHz database were built from the files of commit 26d510b, the 145 MHz version 2 that was signed off from those of commit de7d76a, and the 150 MHz version 2 from those of commit 55eec34. The project's own checks of each database ran beside them as ``make signoff`` runs them.

.. code-block:: text

   signoff run signoff/rubavu_sdd.toml --record, 145 MHz base of 26d510b:
   PASS  electrical   19 of 19 items passed, 620 s
   PASS  slack        36 of 36 items passed, 630 s
   PASS  ir           2 of 2 items passed, 1392 s
   PASS  lvs          13 of 13 items passed, 1510 s
   PASS  drc          3 of 3 items passed, 1549 s
   SIGNOFF PASS rubavu_sdd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   signoff run signoff/rubavu_sdd_150.toml --record, 150 MHz database of 26d510b:
   PASS  electrical   19 of 19 items passed, 580 s
   PASS  slack        36 of 36 items passed, 589 s
   PASS  frozen       6 of 6 items passed, 1160 s
   PASS  lvs          13 of 13 items passed, 1863 s
   PASS  drc          3 of 3 items passed, 1866 s
   SIGNOFF PASS rubavu_sdd_150: 30 passed; not applicable: rebuilt, levels, faults, record

=============================== ============ ============ ============ ============ ============== ==========
Database                        Verdict      Setup (ns)   Hold (ns)    Power (mW)   IR VDD/VSS     Wall time
=============================== ============ ============ ============ ============ ============== ==========
145 MHz base                    PASS, 29     +0.304       +0.044       112.1        0.078/0.089%   2,057 s
150 MHz                         PASS, 30     +0.137       +0.060       116.0        0.081/0.092%   2,410 s
145 MHz, version 2, attempt 1   FAIL         \-           \-           \-           \-             stopped
145 MHz, version 2               PASS, 30     +0.279       +0.044       112.2        0.078/0.089%   2,154 s
150 MHz, version 2               PASS, 30     +0.137       +0.060       116.0        0.081/0.092%   2,065 s
=============================== ============ ============ ============ ============ ============== ==========

The first whole sign-off of the 145 MHz base was stopped by the kernel's out-of-memory killer when another sign-off ran beside it, and so was the first of the 150 MHz database. Both were run again alone.

Version 2, attempt 1. The sign-off of the 145 MHz version 2 passed 27 checks, its frozen check among them (base layers, ports, pins, pin order, outline and clock tree as the start's), and failed electrical:

.. code-block:: text

   signoff run signoff/rubavu_sdd_v2.toml --record, 145 MHz version 2 of commit 379479b's mapping:
   FAIL  electrical   16 of 19 items passed, 679 s
           fail slew/func/slow_1p08V_125C: 4 pins over; worst u_regs.u_core_gate.u_icg/GATE 2.513 ns (at most 2.507), spare_9_5_or2_0/A 2.513 ns (at most 2.507)
           fail slew/shift/slow_1p08V_125C: 4 pins over; worst u_regs.u_core_gate.u_icg/GATE 2.513 ns (at most 2.507), spare_9_5_or2_0/A 2.513 ns (at most 2.507)
           fail port_buffers: 2 ports meet logic with no buffer or pad between: s_axil_araddr[4], s_axil_araddr[5]

Both faults are the mapping's. The new flops' hold mux reads the core-side clock gate's enable, whose net ``_042180_`` is driven by a _1 gate. The mapping tapped it 350 um away without a repeater, because it put repeaters only on stretches over 400 um, and the ECO's own timing read the slew as 2.442 ns against 2.507 and passed it. The patch also took two read-address bits from the ports' own nets, where a port may meet only its buffer. The mapping now puts a repeater on any new load more than 100 um from a _1 gate of the start, hangs every new load of a port's net on a copy behind the port's buffer or on a repeater, and the ECO's timing counts a slew or load over 90% of its limit as a violation. The sign-off of the 145 MHz version 2 was stopped once electrical had failed, and the 150 MHz version 2, which took the same mapping, was not run on it. Both version-2 databases were built again with the mended mapping.

Own checks
----------

The project's own checks ran on each database as ``make signoff`` runs them, with the version-2 databases' used spares named for the island check and scan flush. Every check passed on all four (the version-2 lines are those of the databases built again after the mapping's mend):

============================================== ============ ============ ============ ============
Check                                          145 MHz      150 MHz      145 MHz, v2  150 MHz, v2
============================================== ============ ============ ============ ============
route checks, setup at the period (func, slow) +0.246 ns    +0.070 ns    +0.249 ns    +0.070 ns
route checks, hold (func, fast)                +0.044 ns    +0.061 ns    +0.044 ns    +0.061 ns
router violations over the whole layout        0            0            0            0
scan flush, 16 chains                          PASS         PASS         PASS         PASS
spare flops on the chains                      0            0            5            5
four-state reset check of the netlist          PASS         PASS         PASS         PASS
SRAM input hold at both corners                met          met          met          met
spare islands (``make check-spares``)          13 passed    13 passed    14 passed    14 passed
utilization at the start                       62.68%       62.68%       62.68%       62.68%
frozen parts against the start                 \-           PASS         PASS         PASS
nothing on TopMetal2                           PASS         PASS         PASS         PASS
equivalence                                    EQUIVALENT   EQUIVALENT   EQUIVALENT   EQUIVALENT
============================================== ============ ============ ============ ============

Equivalence of the base and the 150 MHz database is ``make equivalence`` (the RTL against the synthesized netlist, and that against the routed one). For version 2 it is ``make equivalence-v2``, whose two proofs are named in section Equivalence. The four-state reset check of the patched RTL passed as well. Lines as the checks printed them:

.. code-block:: text

   145 MHz version 2, frozen-parts comparison against the 145 MHz base:
   scan chains: 16, 1071 to 1072 flops, 5 spare flops inserted (spare_14_5_sdfrbpq_1, spare_7_6_sdfrbpq_0, spare_7_5_sdfrbpq_0, spare_7_5_sdfrbpq_1, spare_8_5_sdfrbpq_1)
   frozen parts: PASS
   145 MHz version 2, island check:
   PASS  patch's spares connected: 95 spares with an output loaded and no input open
   150 MHz version 2, island check:
   PASS  patch's spares connected: 96 spares with an output loaded and no input open
   145 MHz version 2, make equivalence-v2:
   RTL against island-kind netlist: exit 0 in 37 s
   reference against routed netlist: exit 0 in 6 s
   150 MHz version 2, make equivalence-v2:
   RTL against island-kind netlist: exit 0 in 43 s
   reference against routed netlist: exit 0 in 5 s
   150 MHz database, make equivalence:
   RTL against synthesized netlist: exit 0 in 44 s
   synthesized against routed netlist: exit 0 in 4 s

The 145 MHz version 2 built again gave SIGNOFF PASS, 30 passed. Its frozen check kept the base layers, ports, pins, pin order, outline and clock tree of the 145 MHz base with 0 changes each, with 0 cells added, removed, resized or moved. Sign-off counts 208 nets rerouted, the 187 nets that the patch changed and the 21 neighbours that the router moved aside beside new pins. Its rtl check proved 15,767 of the 17,177 registers' next states, every output, clock, reset and macro input equal to the patched RTL, and found no difference in 64 random runs of 20,000 cycles for the rest. A first attempt at this sign-off was stopped in its gate-level simulation, because a ``make`` of our own checks copied the patched sources again while it ran (``no tiles in build/v2/tests/cases/workload/tiles.hex``), and it was run again with the copy left alone.

.. code-block:: text

   signoff run signoff/rubavu_sdd_v2.toml --record, 145 MHz version 2 of de7d76a:
   PASS  frozen       6 of 6 items passed, 644 s
   PASS  electrical   19 of 19 items passed, 466 s
   PASS  rtl          7 of 7 items passed, 2154 s
   SIGNOFF PASS rubavu_sdd_v2: 30 passed; not applicable: rebuilt, levels, faults, record

The 150 MHz version 2 built again gave SIGNOFF PASS, 30 passed, with 0 cells added, removed, resized or moved and its frozen check unchanged against the 150 MHz database. Sign-off counts 213 nets rerouted, the 192 nets that the patch changed and the 21 neighbours moved aside. Its rtl check proved 15,789 of the 17,177 next states and found no difference in 64 random runs of 20,000 cycles for the rest. Version 2 of the 150 MHz database took three builds: the first mapping, whose faults the 145 MHz version 2's sign-off found, the second, which missed by 0.037 ns after routing, and this one.

.. code-block:: text

   signoff run signoff/rubavu_sdd_150_v2.toml --record, 150 MHz version 2 of 55eec34:
   PASS  rtl          7 of 7 items passed, 2065 s
   PASS  goals        12 of 12 items passed, 0 s
   SIGNOFF PASS rubavu_sdd_150_v2: 30 passed; not applicable: rebuilt, levels, faults, record

Release run
-----------

The release run is ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of commit ``6906c2b`` beside the project's folder, with no ``build/``, run as a new user would. A CI rehearsal and equivalence proofs of at most four threads ran beside it for part of the time. It synthesized and laid out the base, ran the 150 MHz ECO and both version-2 ECOs, and ran each configuration's whole sign-off with the release bars, followed by the project's own checks of its database. It took 12,259 s in all and exited with status 2, because the 145 MHz version 2's sign-off failed.

=============================== ============================= ============ ============ ============ ============== ==========
Configuration                   Verdict                       Setup (ns)   Hold (ns)    Power (mW)   IR VDD/VSS     Wall time
=============================== ============================= ============ ============ ============ ============== ==========
145 MHz base                    PASS, 30                      +0.304       +0.044       112.1        0.078/0.089%   2,076 s
150 MHz                         PASS, 31                      +0.137       +0.060       116.0        0.081/0.092%   2,452 s
145 MHz, version 2              FAIL, 27 passed               +0.279       +0.044       112.2        0.078/0.089%   2,520 s
150 MHz, version 2              PASS, 31                      +0.137       +0.060       116.0        0.081/0.092%   2,398 s
=============================== ============================= ============ ============ ============ ============== ==========

The figures of the three passing configurations equal their records, which the release bars compare, and so do the 145 MHz version 2's slack and power. Each own check passed on every database: floorplan and scan targets, TopMetal2, clock report, scan flush through 16 chains, four-state reset of the netlist and the RTL, utilization, spare islands, route checks, the mouths, equivalence, the survivors' unit tests of both RTL copies, and the frozen parts.

The 145 MHz version 2's sign-off found no reference netlist:

.. code-block:: text

   signoff run signoff/rubavu_sdd_v2.toml --release, fresh clone of 6906c2b:
   ERROR size         0 of 1 items passed, 0 s
           error run: files.synth: there is no file build/flow/v2/1_synth.v
   ERROR equiv        0 of 1 items passed, 114 s
   ERROR gatesim      12 of 13 items passed, 935 s
   FAIL  record       21 of 22 items passed, 0 s
           fail measured: 1 recorded figures were not measured: synth_cells
   SIGNOFF FAIL rubavu_sdd_v2 (not signed off): 27 passed; failed: gatesim, size, equiv, record; not applicable: rebuilt, levels, faults

The reference, the frozen synthesized netlist with the patch, is built by ``make equivalence-v2``, which ``make signoff-v2`` ran only after the sign-off. In the working tree it had been built before every sign-off of version 2, so the missing prerequisite stayed hidden until a clean build. Its other checks passed, the frozen check and the electrical, slack and layout checks among them. ``make signoff-150-v2`` found the file that the 145 MHz version 2's own checks had built in the meantime. Commit ``f01a441`` makes both targets build the reference first.

The 145 MHz version 2 then ran again in a second fresh clone, of ``f01a441``, with no ``build/``: ``make eco-v2`` built the base, the 150 MHz database and both version-2 databases (1,935 s, with the build held for four minutes while the first run's layout checks needed the memory), and ``make signoff-v2 SIGNOFF_FLAGS=--release``, started once the first run had ended, built the reference before the sign-off and exited with status 0 after 2,510 s. The sign-off took 2,214 s, and every own check of the database passed.

.. code-block:: text

   signoff run signoff/rubavu_sdd_v2.toml --release, fresh clone of f01a441:
   PASS  size         2 of 2 items passed, 28 s
   PASS  equiv        6 of 6 items passed, 302 s
   PASS  gatesim      24 of 24 items passed, 724 s
   PASS  rtl          7 of 7 items passed, 2213 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS rubavu_sdd_v2: 31 passed; not applicable: rebuilt, levels, faults

Its figures equal the record: setup +0.279 ns, hold +0.044 ns, 112.2 mW, 208 nets rerouted, 0 cells added, removed, resized or moved, and 137,448 synthesized cells. Because the four verdicts come from two commits, no commit is named release 1.3. A whole release run on ``f01a441`` or a later commit that differs from it only in documents is the remaining step of the release.

The release trial also found that ``make signoff-v2`` and ``make signoff-150-v2`` could never end with status 0. Their recipe is expanded once, so ``$$$$`` gave the shell the process number, and both ended with ``exit: Illegal number`` whatever the checks said. That was mended in ``6906c2b`` before the run above, after the trial base's own checks showed it. A first release attempt, on commit ``5f7986f`` with ``--release --record``, stopped at once: sign-off refuses ``--record`` with the release bars, because a release compares its figures with the record.

Trial base without global-route overflow
----------------------------------------

After the sign-offs, the base's 2 tracks of overflow were traced. Both edges lie in the region engine at x = 2578 um, on Metal3 and Metal5, with 21 wires on 20 tracks, while no layer is above 35% in use and detailed routing leaves no violation there. Global routing alone on the same database after the tree, with 30 and with 100 iterations, ended with one track over at another edge, near the EQ row, so the residue moves with the route rather than marking one crowded spot. The adjustments were 0.5 on Metal2 and 0.4 on Metal3. At 0.45 and 0.35, which leave the global router a tenth more of both layers, the base ends global routing with no overflow over the die and none at any mouth. The mouth check now judges the last global route of the stage's log, reads that route's own congestion report, and fails on overflow anywhere over the die. It failed on the signed-off base's log:

.. code-block:: text

   last global route: global_route -end_incremental -congestion_report_file .../congestion_post_recover_power.rpt
   global-route overflow: 2 tracks over the die, 0 at the worst mouth
   FAIL  global route ends with 2 tracks of overflow over the die

The trial rebuilt all four databases from that flow (``make gds eco eco-v2``). With 8 threads for the layout and 4 for the ECOs, the layout took 97 s to global route and 81 s more to GDS, the 150 MHz ECO about 4 minutes and both version-2 ECOs 15 minutes. The layout and the 150 MHz ECO were built a second time after a comment in the global-route settings changed, and both final DEFs came out byte-identical.

============================================ ====================== ======================
Figure                                       Signed-off base        Trial base
============================================ ====================== ======================
global-route overflow, die / worst mouth     2 tracks / 0           0 / 0
setup after the tree at 6.666 ns             +0.175 ns              +0.159 ns
route check, setup / hold at 6.896 ns        +0.246 / +0.044 ns     +0.170 / +0.042 ns
150 MHz ECO rounds, touched                  1, 8 of 6,478          2, 22 of 6,477
150 MHz route check, setup / hold            +0.070 / +0.061 ns     +0.064 / +0.042 ns
version 2 spares used (145 MHz)              95                     117
version 2 nets changed / routed again        187 / 185              212 / 210
stretches over 320 um without a repeater     32, up to 1,108 um     25, up to 361 um
145 MHz v2 route check, setup / hold         +0.249 / +0.044 ns     +0.170 / +0.042 ns
150 MHz v2 route check, setup / hold         +0.070 / +0.061 ns     +0.033 / +0.042 ns
============================================ ====================== ======================

The first version-2 mapping on the trial base stopped before it was built. A nor2_1 near the control registers drives ``_005644_``, which the patch taps 345 um away, and the only island within the 160 um that a _1 driver may reach had no free repeater left, since the patch's other nets there had taken its buffer, inverters, and2 and or2. The ECO's timing read 2.376 ns of slew against the bar of 90% of 2.507 ns and stopped the build. The mapping now also takes a pair of nand2 or nor2 with their inputs joined, and off the short paths a delay cell, as a repeater, and it plans the nets of _1 drivers first. On the trial base ``_005644_`` then takes ``spare_8_6_dlygate4sd1_1`` 76 um from its driver, and both version-2 databases pass the ECO's timing before and after routing with no electrical violation and 0 router violations.

The project's own checks passed on all four trial databases as ``make signoff`` runs them, with the sign-off command itself skipped: route checks, scan flush through the 16 chains, four-state reset, utilization (62.68%), the island check, TopMetal2, frozen parts, ``make equivalence`` and ``make equivalence-v2``. The trial databases were not signed off, because their four sign-offs with ``--record`` and a release run take longer than this release's schedule had left, and the release went ahead on the signed-off databases. The trial's changes to the flow, the mouth check and the mapping are kept out of release 1.3, on the branch ``work-ovf`` (commits bda437f, f1b2cd4, ee85a6f and a5a2ca2).

Not run or not checked
----------------------

- The base's global route ends with 2 tracks of overflow inside the region engine, where the plan asks for none over the die. The trial flow that ends with none (section Trial base without global-route overflow) was not signed off and is not part of this release.
- The proof of the patched RTL against the frozen synthesized netlist with the patch, and of each routed version-2 netlist against the island-kind netlist, stayed undecided in the lanes' products.
- The router moved about 20 neighbouring nets aside beside the spares' new pins on each version-2 database, and 32 and 33 stretches of new wire over 320 um have no repeater.
- The 150 MHz ECO's derived hold margin of 0.02 ns was not tried in an ECO run.
- The kit's extra DRC rules and density were not run, and the SRAMs are black boxes to DRC and LVS.

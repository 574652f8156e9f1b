Reset and status faults
=======================

This record holds the runs that carried the mends of the reset and status faults at the ports into the four databases: the RTL and its tests, the timing of the resets' assertion, the new layout of the base in release 1.3's outline, the 150 MHz timing ECO and version 2 on both databases, and the whole sign-off of each with ``--record``. The RTL is that of commit db9000c, the layout flow and checks those of the commits named below. Every layout run was made with ``make`` at eight threads.

RTL and tests
-------------

The mends (specification, Clocks, resets and modes):

- ``s_axis_tready`` is cleared by the core reset's and the control reset's warnings (the synchronizers' ``rst_n_ahead``), ``m_axis_tvalid``, ``m_axis_tlast`` and ``m_axis_tuser`` by the core reset's, and each holds its D low until its unit's own reset is released.
- ``STATUS.BUSY`` also reads the output unit's port register and spare entry.
- The core synchronizer's last stage comes in 13 copies, one for each of the nine units and the four lanes, each with its own test bypass mux.

On the RTL of commit db9000c:

========================================== ================================================================
Run                                        Result
========================================== ================================================================
``make bench`` (the locked testbench)      11 passed, 0 failed; tile interval 4,665, dense interval 4,792, output latency 3,640, solve 168 cycles
``make lint``                              passed at 4 and 8 lanes
``bash tests/unit/ports/run.sh``           ``tb_core_reset_ports``, ``tb_control_reset_tile`` and ``tb_status_busy`` passed
``make fault-tests``                       3 caught, 0 missed (each test fails on its fault's patch)
``make v2-fault-tests``                    3 caught, 0 missed on the version-2 copy
``make mutant-tests``                      5 caught, 0 missed
``make v2-mutant-tests``                   5 caught, 0 missed
sign-off's lock, design, bench, coverage   PASS, SIGNOFF PARTIAL as its scope allows; mutants 27 of 30 and 15 of 20 with the survivors of the
and mutants (``--only``, ``-j 6``)         draw on the release 1.2 freeze (verification plan, Draw on the mended RTL)
========================================== ================================================================

On the RTL of commit 9f5d168, before the mends, ``bash tests/unit/ports/run.sh --rtl DIR`` printed ``FAIL`` for each of the three tests, and each fails on its patch in ``tests/faults`` that puts its fault back.

Timing the reset's assertion
----------------------------

Recovery and removal time the release of a reset at ``RESET_B``. The assertion leaves the synchronizer's last stage on a clock edge and passes through each flop's clear arc to the logic behind it. OpenSTA times those arcs only with ``sta_preset_clear_arcs_enabled`` set, which the installed tools leave at 0, and no session of the project set it before. ``flow/reset_receivers.tcl`` now sets it in func mode in the tree step's repair, the route ECO, the 150 MHz ECO and version 2's timing sessions, and leaves out the three kinds of receiver whose capture during a reset does not matter (specification, Clocks, resets and modes): held (a flop that the same synchronizer clears), core data (a core_clk flop without a reset, or a clock gate's latch, behind the core reset) and scan data pins. ``make check-route`` reports the worst assertion path from each synchronizer to each receiver by class at both corners, and fails on a negative slack at a receiver of the other classes: domain (a flop of the other domain, or one without that reset), macro (an SRAM pin) and port (an output port).

These trial layouts, in the working tree and not kept, decided the design. Each was a whole layout run, and its figures are the route check's at 6.896 ns:

=========================================================== ======================================================================
Trial                                                       Result
=========================================================== ======================================================================
one copy of the core reset, arcs on in the whole flow       reset assertion -0.392 ns at the slow corner, 55 receivers below 0; the
with no receiver left out                                   150 MHz ECO ended at -0.53 ns with no fix left
a copy for each unit, arcs on, no receiver left out         reset assertion -0.073 ns, but setup -0.193 ns on ordinary paths of the
                                                            region engine (``r2_root_*``), which the repair had left for the reset
a copy for each part of the solver and the labeler          -0.130 ns (``c5_row_square``, from the solver's coefficients); the 150
                                                            MHz ECO ended after four rounds at -0.183 ns with ordinary paths failing
a copy for each unit, arcs off in the flow, classes in the  setup +0.323, hold +0.044 ns; ``m_axis_tuser``, ``m_axis_tlast`` and
route check                                                 ``m_axis_tvalid`` at -1.77 ns, from the core warning's net, a chain of
                                                            18 buffers across the die that no repair had timed; held and core-data
                                                            receivers below 0, which the check does not judge
a copy for each unit, arcs on with the classes left out     every class that must meet at 0 or above, setup +0.258, hold +0.045 ns,
(commit 2042a22), in a core sized from the new netlist      in a core of 3388.8 x 1697.22 um
=========================================================== ======================================================================

The last is the design. Its core was 8 sites wider and a row taller than release 1.3's, which would have moved the die and the pins, so commit 39ced61 keeps release 1.3's core with a slack of 0.2% in the floorplan's guard (``FROZEN_CORE_SLACK``).

The check was seen to fail on two copies of a passing session log: with one port row set to ``1 below 0, worst -0.0500`` it printed ``FAIL  reset assertion setup slow: ... port 11 (1 below 0, worst -0.0500)``, and with a slack written as ``0,6425`` it printed ``FAIL  reset assertion: 1 unparsed lines``. The floorplan's guard, with a slack of 0.001, stopped with ``this netlist sizes the core 3388.8 x 1697.22 um at 62%, not the frozen 3384.96 x 1693.44 um``.

Base in release 1.3's outline
-----------------------------

``make gds`` from commit 39ced61 on, in the frozen core of 3384.96 x 1693.44 um:

=========================================== ======================================================
Figure                                      Value
=========================================== ======================================================
starting utilization                        62.82% with the spares (release 1.3's first layout: 62.68%)
sign-off's synthesized cells                138,442 standard cells (137,393), 17,157 of them flops
clock buffers in the tree builder's log     4,226 (4,215)
global-route overflow                       none over the die, in the router's final congestion table
                                            (``make mouths``)
route check at 6.896 ns                     setup +0.184 slow, +1.203 fast; hold +0.203 slow, +0.036 fast;
                                            shift setup +4.083, hold +0.071 fast; 0 router violations
reset assertion, receivers that must meet   slow setup: domain 272 worst +1.134, macro 87 +1.309, port
                                            11 +0.536; fast hold: domain +0.496, macro +0.686, port +0.702
reset assertion, receivers left out         slow setup: held 6,008 (4,166 below 0, worst -3.516), core
                                            data 7,858 (5,402 below 0, worst -3.134), scan 6,035 (worst
                                            +0.396); every one above 0 at the fast corner and in hold
wall time of ``make gds`` (synthesis kept)  about 7 minutes at 8 threads
=========================================== ======================================================

The message of commit 39ced61 gives 5 tracks of overflow for this route. That figure came from a congestion report that the trial layout in the larger core had left in the build folder: the router writes no report where no edge overflows, and ``make mouths`` read the old one. The CI rehearsal of commit 3ab6e96, in a fresh clone, read none, and the router's final table of this route shows none. ``make mouths`` now takes the total from the log's final table and fails when a report disagrees with it; on a copy of the log with a total of 3 it printed ``FAIL  build/flow/reports/congestion.rpt holds 5 tracks of overflow and /tmp/grt_bad.log ends with 3: the report is from another global route``.

The worst port receivers are ``m_axis_tuser``, ``m_axis_tlast`` and ``m_axis_tvalid`` from the core synchronizer's second stage, whose output is now the core warning; the worst domain receiver is ``u_regs.s_axil_rdata[1]`` on axi_clk from the registers' copy of the core reset, and the worst macro pin ``A_MEN`` of a partial-sum SRAM from the reducer's copy. The picture of the routed base, ``routed_layout.png``, is ``make image STAGE=6_final IMAGE=runs/routed_layout.png`` of this layout (built from the files of commit 3ab6e96, whose layout flow is that of 39ced61).

150 MHz timing ECO
------------------

``make eco`` with the margins of 0.06 ns for setup and hold. Its basis is 163,666 instances with the fill cells aside, so 4% allows 6,546. Rounds, with the ECO's own extraction at 6.666 ns (``build/flow/eco_150/rounds.rst``):

========= ============== ============== =============== ============= ============= ===================== ========== === ========
Round     Setup WNS func Setup TNS func Setup WNS shift Hold WNS slow Hold WNS fast Added/Removed/Resized Touched    DRC Overflow
========= ============== ============== =============== ============= ============= ===================== ========== === ========
0 (start) -0.046         -0.197         +4.118          +0.203        +0.036        0/0/0                 0 of 6546  \-  \-
1         +0.062         0              +4.118          +0.226        +0.062        2/0/11, 2 moved       15 of 6546 0   0
========= ============== ============== =============== ============= ============= ===================== ========== === ========

Round 0 found eight setup ends of the region engine (worst -0.046 ns at ``r2_root_below[0][1]``, a weak driver) and two of the reducer under the margin, and ``s_axil_rdata[17]`` and ``s_axil_rvalid`` under the hold margin, which took a delay cell each. The route check of the result at 6.666 ns: setup +0.062 slow, hold +0.062 fast, 0 router violations; reset assertion at the slow corner, setup: domain +0.904, macro +1.079, port +0.306; fast hold as on the base.

Version 2 on both databases
---------------------------

``make eco-v2`` failed four times on the 145 MHz version 2 before it passed, each time at a check of its own:

- After routing, -0.580 ns at 6.896 ns at the new defect flop (``spare_12_5_sdfrbpq_1``, +0.132 ns before routing). The new load of an and4_1's net, which already ran 1,230 um to the flop's neighbourhood, got a chain of four repeaters back from the driver. The mapping now taps such a net at its old pin nearest the new loads.
- After routing, -0.247 ns at ``u_regs.event_arrived[4]`` (+0.621 ns before routing). No repeater was free within half the length limit of the nand4_1 that drives ``u_regs.u_core_gate``'s enable, so its stretch of 457 um stayed unrepeated. A _1 driver's first repeater may now lie up to the hop limit of 400 um where none is nearer.
- The router stopped with DRT-0073 at ``spare_10_4_inv_1/Y``: the test that frees nets running over a new pin looked only at the tiles of a shape's lower-left corner, so a held Metal2 wire 27 um long over the pin stayed fixed. It now looks at every tile that a shape covers.
- After routing, -0.088 ns at ``u_regs.event_arrived[4]`` (+0.708 ns before routing). The nets of setup paths within 0.8 ns now come first on the 145 MHz database, as the routing took 0.80 ns off that end.

The 150 MHz version 2 then failed once, after routing at 6.666 ns, -0.087 ns at ``u_regs.event_arrived[4]`` (+0.681 ns before), with 0.8 ns: so many nets came first that the islands beside the control registers ran out, and that flop's mux and or2 went to islands 7_5 and 6_5. With 0.6 ns its mapping rounds read the same worst ends as the 145 MHz database's, and it passed.

The timing before routing read these ends 0.7 to 0.8 ns better than after routing; the judge after routing caught each one. The estimate was not mended. The databases built, from the files of commit 3ab6e96:

============================================ ======================== ========================
Figure                                       145 MHz, version 2       150 MHz, version 2
============================================ ======================== ========================
spares used                                  144                      144
of them repeaters                            92                       92
nets changed (new, tie nets)                 238 (144, 38)            238 (144, 38)
nets whose wiring differs from the start     280, 42 neighbours moved 280, 42 neighbours moved
stretches left without a repeater            15, longest 268 um       15, longest 268 um
patch's worst setup after routing, 6.896 ns  +0.592 ns                +0.566 ns
patch's worst setup after routing, 6.666 ns  +0.256 ns                +0.336 ns
patch's worst hold after routing, fast       +0.084 ns                +0.084 ns
router violations over the whole layout      0                        0
cells added, removed, resized, moved         0, 0, 0, 0               0, 0, 0, 0
============================================ ======================== ========================

The abstracts of all four databases are the same pin by pin, antenna figures included: version 2 takes no load from a port's own net.

Version 2's testbench
---------------------

The CI rehearsal of commit 3ab6e96 (``HOME= CI=true bash .ci/run`` in a fresh clone) failed one step of 14, sign-off's bench check of the version-2 configuration: the run ``defect_event`` stopped with ``m_axis_tvalid dropped or the beat changed before it was accepted`` at core cycle 49781, at its core reset with a summary beat held. The mended RTL withdraws that beat at the second core_clk edge after the reset's assertion, as the interface specification's Resets section has it, and the testbench's stability check excused a withdrawal only from the third. The locked testbench has the same check; none of its eleven runs holds a beat into a core reset, and they pass. Commit 1e673b7 excuses the second edge in the version-2 patch of the testbench. The twelve runs of the version-2 copy then passed (``run_bench.sh`` on ``build/v2``, figures 4,665, 4,792, 3,640 and 168 cycles), and on a scratch copy whose port flops were cleared straight from ``core_rst_n`` the run failed with the same message at core cycle 49779. The earlier runs of ``make v2-fault-tests`` and ``make v2-mutant-tests`` on the mended copy did not run this testbench, so the fault was first seen in the rehearsal.

Sign-off
--------

Each configuration ran whole with ``--record``, one at a time, on the databases above, with the project's own checks of each database as ``make signoff`` runs them: the base's part of ``make signoff`` and ``make signoff-150``, then ``make signoff-v2`` and ``make signoff-150-v2``. Every database was built from the files of commit 3ab6e96, and the version-2 configurations read the testbench patch of commit 1e673b7, which lets the run ``defect_event`` pass (section Version 2's testbench). ``make signoff-v2`` ran with the island-kind netlist held (``make -o``), since the copy that ``make v2-source`` made again differed from the one it was synthesized from in its testbench and documents alone.

.. code-block:: text

   signoff run signoff/rubavu_sdd.toml --record
   PASS  crossings    3 of 3 items passed, 387 s
   PASS  slack        36 of 36 items passed, 831 s
   PASS  mutants      2 of 2 items passed, 1295 s
   PASS  ir           2 of 2 items passed, 2361 s
   PASS  lvs          13 of 13 items passed, 2459 s
   PASS  rtl          7 of 7 items passed, 3270 s
   SIGNOFF PASS rubavu_sdd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   signoff run signoff/rubavu_sdd_150.toml --record
   PASS  frozen       6 of 6 items passed, 1478 s
   SIGNOFF PASS rubavu_sdd_150: 30 passed; not applicable: rebuilt, levels, faults, record
   signoff run signoff/rubavu_sdd_v2.toml --record
   PASS  crossings    3 of 3 items passed, 526 s
   PASS  mutants      2 of 2 items passed, 1503 s
   PASS  frozen       6 of 6 items passed, 1551 s
   PASS  rtl          7 of 7 items passed, 3596 s
   SIGNOFF PASS rubavu_sdd_v2: 30 passed; not applicable: rebuilt, levels, faults, record
   signoff run signoff/rubavu_sdd_150_v2.toml --record
   PASS  crossings    3 of 3 items passed, 371 s
   PASS  mutants      2 of 2 items passed, 1516 s
   PASS  frozen       6 of 6 items passed, 1657 s
   PASS  rtl          7 of 7 items passed, 3616 s
   SIGNOFF PASS rubavu_sdd_150_v2: 30 passed; not applicable: rebuilt, levels, faults, record

=============================== ============ ============ ============ ============ ============== ==========
Database                        Verdict      Setup (ns)   Hold (ns)    Power (mW)   IR VDD/VSS     Wall time
=============================== ============ ============ ============ ============ ============== ==========
145 MHz base                    PASS, 29     +0.261       +0.038       111.7        0.077/0.078%   3,270 s
150 MHz                         PASS, 30     +0.092       +0.062       115.6        0.080/0.081%   3,636 s
145 MHz, version 2              PASS, 30     +0.258       +0.038       111.8        0.077/0.078%   3,596 s
150 MHz, version 2              PASS, 30     +0.091       +0.062       115.6        0.080/0.081%   3,617 s
=============================== ============ ============ ============ ============ ============== ==========

Setup and hold are sign-off's worst over both modes and all corners at each database's period. The wall times are longer than release 1.3's (2,057 to 2,410 s) because other runs shared the machine: the version-2 ECO and views beside the base, and CI rehearsals beside the others. Sign-off's RTL check of the base left 1,394 of 56,278 compare points to 20,000 random cycles. Its mutant draw gave the survivors of the verification plan's Draw on the mended RTL.

Own checks
----------

============================================== ============ ============ ============ ============
Check                                          145 MHz      150 MHz      145 MHz, v2  150 MHz, v2
============================================== ============ ============ ============ ============
route checks, setup at the period (func, slow) +0.184 ns    +0.062 ns    +0.181 ns    +0.061 ns
route checks, hold (func, fast)                +0.036 ns    +0.062 ns    +0.036 ns    +0.062 ns
reset assertion, worst receiver that must meet +0.536 ns    +0.306 ns    +0.441 ns    +0.196 ns
(setup, slow corner: a port in each)
reset assertion, worst in hold (fast corner)   +0.496 ns    +0.496 ns    +0.518 ns    +0.519 ns
router violations over the whole layout        0            0            0            0
scan flush, 16 chains                          PASS         PASS         PASS         PASS
four-state reset check of the netlist          PASS         PASS         PASS         PASS
SRAM input hold at both corners                met          met          met          met
spare islands (``make check-spares``)          13 passed    13 passed    14 passed    14 passed
frozen parts against the start                 \-           PASS         PASS         PASS
nothing on TopMetal2                           PASS         PASS         PASS         PASS
equivalence                                    EQUIVALENT   EQUIVALENT   EQUIVALENT   EQUIVALENT
============================================== ============ ============ ============ ============

Lines of the route checks as they printed them, on the base at 6.896 ns and on the 150 MHz version 2 at 6.666 ns (receiver counts, then the worst slack of each class that must meet):

.. code-block:: text

   make check-route, 145 MHz base:
   PASS  setup func slow: worst slack 0.184 ns
   PASS  hold func fast: worst slack 0.036 ns
   PASS  reset assertion setup slow: domain 272 (0 below 0, worst 1.1339), macro 87 (0 below 0, worst 1.3094), port 11 (0 below 0, worst 0.5361), other 0 (0 below 0, worst none), 17445 clear and preset pins
   PASS  reset assertion hold fast: domain 272 (0 below 0, worst 0.4964), macro 87 (0 below 0, worst 0.6862), port 11 (0 below 0, worst 0.7018), other 0 (0 below 0, worst none), 17445 clear and preset pins
   make signoff-150-v2, its route checks:
   PASS  setup func slow: worst slack 0.061 ns
   PASS  hold func fast: worst slack 0.062 ns
   PASS  reset assertion setup slow: domain 274 (0 below 0, worst 0.5999), macro 87 (0 below 0, worst 1.0367), port 11 (0 below 0, worst 0.1963), other 0 (0 below 0, worst none), 17445 clear and preset pins
   PASS  reset assertion hold fast: domain 274 (0 below 0, worst 0.5190), macro 87 (0 below 0, worst 0.6817), port 11 (0 below 0, worst 0.7275), other 0 (0 below 0, worst none), 17445 clear and preset pins

The version-2 own checks ran after ``make signoff-v2``'s sign-off, and twice. In the first run the sub-makes of the checks rebuilt the 145 MHz version 2 from its island-kind synthesis, because the version-2 copy had been made again for document changes, and removed its final database before the equivalence and utilization checks read it; the scan flush and the frozen-parts comparison also failed on that database, at the and2 repeater of the new defect flop's scan input, which their tracers did not follow (commit da8a3f9). The rebuilt database gave the same patch figures to the picosecond (after routing +0.592 ns at 6.896 ns and +0.256 ns at 6.666 ns) and its route check the same slack; the second run of every own check, on it and with the mended tracers, passed (table above). The clock report of the version 2 gives every group's mean within 0.004 ns and its range within 0.007 ns of the base's. The 150 MHz version 2 was built again the same way before its sign-off, with the same patch figures (+0.336 ns and +0.566 ns).

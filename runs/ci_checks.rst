Route checks and equivalence in CI
==================================

After ``make route`` the landing checks now hold the routed database to the project's landing rules and prove its netlist equal to the RTL. ``make check-route`` runs ``scripts/check_route.tcl`` in the router's shell on ``5_route.odb``, once with ``MODE=func`` and once with ``MODE=shift``, and ``scripts/check_route.py`` judges the two session logs together with the router's log and DRC report. It prints one line per check with its figure and fails on any check that fails or could not run (a missing log section, a session that did not exit cleanly, a line it cannot read). ``make equivalence`` writes the routed netlist from the same database and runs the equivalence proof. Both are steps of ``scripts/ci.sh``.

The checks
----------

Figures are from ``make route`` and ``make check-route`` at commit ``f31410e`` with ``THREADS=4``.

============= ============================================================ ============================================
Check         Rule                                                         Current layout
============= ============================================================ ============================================
sdc           no message while the SDC is read in either mode, and no      0 messages in func and shift, 0 in 15 stage
              warning of a name that was not found in the flow's stage     logs
              logs
unconstrained every endpoint that ``check_setup -unconstrained_endpoints   func: 3 listed, the 2 reset synchronizer
              -no_clock`` lists must be bounded by a path delay or be a    inputs bounded by set_max_delay and the
              port that carries a generated clock                          clock port ``s_axil_aclk``; shift: none
macros        ``check_placement`` clean, and every macro of the floorplan  19 of 19, 0 overlaps, 0 faults
              present, within 1 um of its place, in its orientation,
              inside the core, on the manufacturing grid and overlapping
              no other
supply        every power and ground pin of every instance on its supply   0 pins open, VDD and VSS connected
              net, and ``check_power_grid`` clean on each supply net
routed        every signal net with two or more pins has wire, and the     159,710 nets routed, 0 without wire
              router's own ``design_is_routed`` agrees
drc           the router's last violation count and the count in its DRC   0 and 0
              report are both 0
setup, hold   worst slack at the slow and fast corners in each mode, on a  func setup +0.077 ns slow, +1.207 ns fast,
              fresh extraction with the platform's rules, is not negative  hold +0.156 and +0.040 ns; shift setup
                                                                           +4.312 and +4.626 ns, hold +0.156 and +0.005
                                                                           ns
============= ============================================================ ============================================

A DRC or slack failure becomes OPEN instead of FAIL where ``signoff/pending`` has a row whose key matches the check's key, ``check_route.drc`` or ``check_route.slack.KIND.MODE.CORNER`` (patterns allowed, as in ``check_route.slack.setup.func.*``). These keys have no colon, so sign-off leaves the rows to the project. A row that covers no failure is printed as a note. The other checks cannot be listed.

The reset inputs deserve a note. ``core_rst_n`` and ``s_axil_aresetn`` have no input delay, only ``set_max_delay`` with ``-ignore_clock_latency``, so the timer's ``check_setup`` lists the first synchronizer stages as unconstrained. The check times each listed endpoint again and accepts it where a path with a finite required time reaches it. ``u_core_reset_sync.stage[0]`` had +6.117 ns against its 6.896 ns bound in a session without parasitics.

The first run of the checks found 32 open supply pins. The scan stitch inserts the ``scan_out_buffer_*`` cells by database calls, which connect no supply pins, and nothing connected them up to the routed database. Sign-off never saw this, because the final stage connects supplies again and its DEF joins every ``VDD`` and ``VSS`` pin by wildcard. The scan stitch now ends with ``global_connect``, and the rerun flow has 0 open pins with the same slack.

Bad inputs
----------

Each check was seen to fail once. The layout faults were made in a copy of ``5_route.odb`` by a short script: ``u_labeler.g_eq[1].u_eq.u_macro`` moved onto ``g_eq[0]``, the wire of the net from ``u_core_reset_sync.stage[1]`` destroyed, and ``VDD`` of ``u_core_reset_sync.stage[2]`` disconnected.

============== ====================================================== ===========================================================================
Check          Bad input                                              Result
============== ====================================================== ===========================================================================
sdc            SDC with ``s_axis_tlast`` misnamed ``s_axis_last``     FAIL, the timer's warning that port ``s_axis_last`` was not found
sdc            the same warning added to a copy of the stage logs     FAIL, 1 unmatched name in 15 stage logs
unconstrained  SDC without the output delays of the result stream     FAIL, 67 endpoints without a check (``m_axis_tdata[*]`` and the rest)
unconstrained  a ``check_setup`` line the judge cannot read           FAIL, 3 of 0 listed names read
macros         macro moved onto its neighbour                         FAIL, DPL-0033 from ``check_placement``, 1 overlap, 7 faults
supply         one flop's ``VDD`` disconnected                        FAIL, 1 supply pin open
routed         one net's wire destroyed                               FAIL, 1 signal net without wire, the router's own check 0
drc            detailed route stopped at once by its stop file        FAIL, 159,710 violations in log and report; OPEN with a ``check_route.drc`` row
setup          ``CORE_PERIOD=5.0`` (the SDC reads it)                 FAIL, func setup -1.819 ns slow and -0.689 ns fast; OPEN with a row
session        the faulty database                                    FAIL, extraction refused the shorts of the moved macro, so no slack was read
drc            no DRC report                                          FAIL, missing report
============== ====================================================== ===========================================================================

Equivalence
-----------

The routed database has no netlist of its own (``make route`` ends at ``5_route.odb``), so ``make equivalence`` writes ``5_route.v`` from it without its fill, decap and tap cells. Its cell count, 158,680, equals that of the reference ``6_final.v`` of the same RTL.

A single proof of the routed netlist against the RTL did not decide. With synthesis's stages as hints it ran out of its 30 minutes with 481 compare points open, and with the synthesized netlist as a further hint out of 15 minutes with 582 open. The clock tree, scan flops and repair buffers leave the hints little to match. The proof therefore goes in two steps, which together say that the routed netlist behaves as the RTL.

========================================= ======================================================= ========== ======
Proof                                     Claim                                                   Result     Time
========================================= ======================================================= ========== ======
RTL against ``1_synth.v``                 each power-up of the netlist acts as one of the RTL     equivalent 77 s
                                          (registers free), synthesis's stages as hints
``1_synth.v`` against ``5_route.v``       register by register from the first cycle               equivalent 6 s
========================================= ======================================================= ========== ======

Both hold ``scan_en`` at 0, remove ``scan_out`` from both sides (the RTL ties it low and the netlists drive it from the chains), name ``core_clk`` as the only clock and switch the control rule off, because the divider gates a second clock from it. Glitches on clocks and resets are therefore not judged. The 19 SRAMs are compared at their pins. The reference's findings name two unknown values, from reads that can pass the end of an array (``sdd_solver.sv`` and ``sdd_labeler_engine.sv``), so an unknown in the RTL may take any value. A routed netlist with one ``sg13g2_and2_1`` turned into ``sg13g2_or2_1`` failed the second proof (not equivalent, at ``u_regs.s_axil_rdata[0]`` to ``[3]``, the changed cell named as the suspect).

CI rehearsal
------------

``HOME= .ci/run`` ran once on a fresh clone of commit ``517860e``, with ``build/`` as a link into an empty cache folder and the thread counts that the Makefile and ``scripts/ci.sh`` set (8). It ended with ``7 passed, 0 failed`` and exit 0 after 1,020 s of wall time, against 911 s for the steps before this change. The machine was shared with other runs (load about 12 on 15 cores). The later commits only rename the target to ``make equivalence`` and move its include into the flow's make include, and ``make equivalence`` was run again on them in the working copy (equivalent, 73 s and 6 s).

==================== ========= ==============================================================
Step                 Wall, s   Result
==================== ========= ==============================================================
signoff-sources      616       PARTIAL, mutants open as listed in ``signoff/pending``
flow                 158       ``make route`` from synthesis
route-checks         44        every check PASS, figures as in the table above
equivalence          60        both proofs equivalent (52 s and 5 s)
placed-def           0
signoff-early        134       PARTIAL, every check that it runs passed
floorplan-targets    4         every check passed
==================== ========= ==============================================================

A second rehearsal ran the same way on commit ``aad1161``, the frozen RTL with the routed-layout ECO in the route stage, while a whole sign-off run shared the machine. It ended with ``7 passed, 0 failed`` after 980 s: sources 495 s (mutants passed with 26 of 30), flow 185 s, route checks 52 s, equivalence 110 s, early sign-off 129 s and floorplan targets 5 s.

A third rehearsal, on commit ``6240ec1`` with the ECO pass in each mode, also ended with ``7 passed, 0 failed``: sources 520 s (mutants 27 of 30), flow 158 s, route checks 41 s, equivalence 101 s, early sign-off 114 s and floorplan targets 5 s, 939 s in all.

Open
----

- The route check times the flow's extraction, not sign-off's. On the freeze layout sign-off read hold at the fast corner about 30 ps tighter at the SRAM address pins, which the routed-layout ECO now covers with a 60 ps margin (RTL freeze layout).
- The unrouted-net check looks for wire on every net and takes the router's own word for connectivity. The extraction in the func session stops on opens and shorts, which the faulty database showed, but no count of them is printed.
- The power-grid check is one of connectivity only. IR drop stays with sign-off.

A fourth rehearsal, on commit ``0b64757`` with synthesis at high effort and the setup repair after placement, ended with ``7 passed, 0 failed``: sources 445 s (mutants 27 of 30), flow 216 s, route checks 48 s, equivalence 101 s, early sign-off 125 s and floorplan targets 5 s, 942 s in all. The flow took 58 s longer than at ``6240ec1``, for the slower synthesis and the repair, and its routed layout read the same slack in both modes as the layout of ``9b96a38``.

A fifth rehearsal, on commit ``d8730ba`` with the RTL freeze of ``1cc5432`` (the labeler's arm table) and the region engine under mutation, ran as CI does (``HOME= CI=true bash .ci/run`` in a fresh clone) and ended with ``7 passed, 0 failed`` after 1,198 s: sources 568 s, flow 325 s, route checks 46 s, equivalence 106 s, early sign-off 145 s and floorplan targets 5 s. It shared the machine with a whole sign-off run, which lengthens every step.

A sixth rehearsal, on commit ``4a46fdd`` of release 1.0, with the survivors' unit tests as a step of their own, ran the same way and ended with ``8 passed, 0 failed`` after 936 s: sources 476 s, survivors' unit tests 69 s, flow 198 s, route checks 41 s, equivalence 40 s, early sign-off 106 s and floorplan targets 4 s.

A seventh rehearsal, on commit ``d888531`` of the 62% layout, with the channel mouths as a step of their own, ran in a fresh clone with ``CI=true bash .ci/run``, a new empty ``HOME`` and a lower scheduling priority, beside a whole sign-off run. It ended with ``9 passed, 0 failed`` after 1,055 s: sources 546 s, survivors' unit tests 85 s, flow 206 s, route checks 44 s, equivalence 43 s, early sign-off 118 s, floorplan targets 5 s and channel mouths 4 s. Its mouths table equalled the working tree's, with 0 tracks over at every mouth.

An eighth rehearsal, on commit ``1a6ab93`` of release 1.1, ran in a fresh clone with ``HOME= CI=true bash .ci/run`` and nothing else running, and ended with ``9 passed, 0 failed`` and exit status 0 after 1,065 s: sources 553 s, survivors' unit tests 95 s, flow 187 s, route checks 45 s, equivalence 49 s, early sign-off 123 s, floorplan targets 6 s and channel mouths 4 s. The commits after it change only the release record.

A ninth rehearsal, on commit ``b42c2e0`` of release 1.2 (the region table, frozen at ``31d845d``, in its own 62% core), ran in a fresh clone with ``HOME= CI=true bash .ci/run`` beside the release's ``make signoff``, and ended with ``9 passed, 0 failed`` and exit status 0 after 1,103 s: sources 532 s, survivors' unit tests 142 s (four rows), flow 204 s, route checks 40 s, equivalence 87 s, early sign-off 89 s, floorplan targets 4 s and channel mouths 3 s. Its mouths check read ``global-route overflow: 0 tracks over the die, 0 at the worst mouth`` from the router's final congestion table, since the router wrote no congestion report.

A tenth rehearsal, on commit ``ab2faa9`` (release 1.2 with its records), ran in a fresh clone with ``HOME= CI=true bash .ci/run`` and nothing else running, and ended with ``9 passed, 0 failed`` and exit status 0 after 959 s. The commits after it change only this record.

An eleventh rehearsal, on commit ``a8298c5`` of release 1.3's work (the base with spare cells, version 2's patched copy and its checks), ran in a fresh clone with ``HOME= CI=true bash .ci/run`` while a whole sign-off ran on the same machine, and ended with ``12 passed, 0 failed`` and exit status 0 after 1,327 s: sources 511 s, survivors' unit tests 129 s, version 2's copy 1 s, its lock, design and bench checks 190 s, its survivors' unit tests 144 s, the flow through detailed routing 182 s, route checks 39 s, equivalence 32 s, early sign-off 89 s, floorplan targets 4 s and channel mouths 4 s. The commits after it up to the landing change the metal-only ECO's mapping and timing scripts, which no CI step runs, and documents.

A twelfth rehearsal, on commit ``1c74306`` with all four databases' records, ran in a fresh clone with ``HOME= CI=true bash .ci/run`` and nothing else running, and ended with ``12 passed, 0 failed`` and exit status 0 after 1,320 s: sources 505 s, survivors' unit tests 131 s, version 2's copy 1 s, its lock, design and bench checks 195 s, its survivors' unit tests 134 s, the flow through detailed routing 179 s, route checks 42 s, equivalence 38 s, early sign-off 86 s, floorplan targets 4 s and channel mouths 3 s. The commits after it change only this record.

A thirteenth rehearsal, on commit ``6906c2b``, the commit of release 1.3's release run, ran in a fresh clone with ``HOME= CI=true bash .ci/run`` while the release run's sign-offs ran on the same machine, and ended with ``12 passed, 0 failed`` and exit status 0 after 1,742 s: sources 631 s, survivors' unit tests 225 s, version 2's copy 1 s, its lock, design and bench checks 223 s, its survivors' unit tests 177 s, the flow through detailed routing 226 s, route checks 48 s, equivalence 98 s, early sign-off 100 s, floorplan targets 4 s and channel mouths 4 s. The steps took longer than in the twelfth rehearsal because of the sign-off beside them. The commits after it give the version-2 sign-off targets their reference netlist as a prerequisite, add the open-tool proof of version 2's link as a target of its own and change documents, and no CI step runs any of those.

A fourteenth rehearsal, on commit ``dde4b31`` with the release run's records, ran in a fresh clone with ``HOME= CI=true bash .ci/run`` and nothing else running, and ended with ``12 passed, 0 failed`` and exit status 0 after 1,428 s: sources 544 s, survivors' unit tests 138 s, version 2's copy 0 s, its lock, design and bench checks 197 s, its survivors' unit tests 147 s, the flow through detailed routing 196 s, route checks 46 s, equivalence 45 s, early sign-off 104 s, floorplan targets 4 s and channel mouths 4 s. The commits after it change only this record and the README.

A fifteenth rehearsal, on commit ``3ab6e96`` with the mends of the reset and status faults at the ports and all four new databases' flows, ran in a fresh clone with ``HOME= CI=true bash .ci/run`` beside the whole sign-offs of the base and the 150 MHz database, and ended with ``13 passed, 1 failed`` and exit status 1 after 2,762 s: sources 886 s, survivors' unit tests 259 s, fault tests 185 s, version 2's copy 1 s, version 2's sources 319 s (FAILED), version 2's survivors' tests 232 s and fault tests 164 s, flow 307 s, route checks 91 s, equivalence 120 s, early sign-off 185 s, floorplan targets 6 s and channel mouths 7 s. The failed step was sign-off's bench check of the version-2 configuration, whose run ``defect_event`` held a beat into a core reset (run record Reset and status faults, Version 2's testbench). Its route checks read the working tree's slack and reset assertion figures to the picosecond, and its channel mouths check 0 tracks over the die.

A sixteenth rehearsal, on commit ``1e673b7`` with the version-2 testbench patch's mend, ran the same way beside the whole sign-off of the 145 MHz version 2, and ended with ``14 passed, 0 failed`` and exit status 0 after 2,584 s: sources 805 s, survivors' unit tests 246 s, fault tests 158 s, version 2's sources 309 s, survivors' tests 242 s and fault tests 148 s, flow 292 s, route checks 80 s, equivalence 117 s, early sign-off 175 s, floorplan targets 7 s and channel mouths 5 s.

A seventeenth rehearsal, on commit ``ef6150e`` with the channel mouths' mend, ran the same way beside the 145 MHz version 2's own checks and the 150 MHz version 2's rebuild and sign-off, and ended with ``14 passed, 0 failed`` and exit status 0 after 2,681 s: sources 764 s, survivors' unit tests 253 s, fault tests 165 s, version 2's sources 366 s, survivors' tests 255 s and fault tests 164 s, flow 312 s, route checks 93 s, equivalence 120 s, early sign-off 174 s, floorplan targets 8 s and channel mouths 7 s. The commits after it change the scan tracers of the own checks, which CI does not run, and records and documents.

An eighteenth rehearsal, on commit ``76ee4dc`` with all four databases' records, ran in a fresh clone with ``HOME= CI=true bash .ci/run`` and nothing else running, and ended with ``14 passed, 0 failed`` and exit status 0 after 2,444 s: sources 703 s, survivors' unit tests 243 s, fault tests 148 s, version 2's sources 306 s, survivors' tests 251 s and fault tests 155 s, flow 283 s, route checks 81 s, equivalence 108 s, early sign-off 153 s, floorplan targets 7 s and channel mouths 5 s. The commits after it change only records.

A nineteenth rehearsal, on commit ``241b6d0`` with the corrected locked testbench and the interface specification's two corrections, ran in a fresh clone with ``bash .ci/run`` under ``env -i``, keeping only ``PATH`` and an empty ``HOME``, and nothing else running, and ended with ``14 passed, 0 failed`` and exit status 0 after about 2,255 s: sources 633 s, survivors' unit tests 219 s, fault tests 135 s, version 2's copy 1 s, its sources 281 s, survivors' tests 220 s and fault tests 138 s, flow 272 s, route checks 73 s, equivalence 113 s, early sign-off 155 s, floorplan targets 7 s and channel mouths 5 s, which read 0 tracks of global-route overflow over the die. The commits after it change only this record and the README.

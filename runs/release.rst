Release 1.0
===========

Release 1.0 delivers both databases of the RTL freeze (commit 1cc5432): the 145 MHz layout and the 150 MHz database that the timing ECO makes from it. Its figures come from one ``make signoff`` on commit d98c7f8, in a working tree whose ``build/`` held both databases as ``make`` had built them. The commits after d98c7f8 up to the release change only documents (the README, ``doc/``, ``runs/`` and ``tools/README.rst``).

make signoff
------------

``make signoff`` ran the whole sign-off of each configuration and the project's own checks of each database, and ended with exit status 0 after 4,236 s:

==================================== ==================================================================
Step                                 Result
==================================== ==================================================================
sign-off, 145 MHz (6.896 ns)         SIGNOFF PASS rubavu_sdd: 30 passed; not applicable: frozen,
                                     rebuilt, levels, faults
floorplan and scan targets           16 passed, 0 failed (starting utilization 68.5%, placed 72.0%,
                                     16 chains of 1,238 to 1,240 flops)
TopMetal2                            nothing on TopMetal2, both databases
clock report, both databases         SRAM input hold met at both corners
scan flush, both databases           16 chains, 19,819 flops, every bit returned
four-state reset check               no unknown output, netlist and RTL, both divider phases
utilization                          1 passed, 0 failed
route checks, both databases         every check passed (sessions, SDC, unconstrained ends, macros,
                                     supplies, routing, router DRC, slack in both modes)
equivalence, both databases          EQUIVALENT, RTL to synthesis and synthesis to the routed netlist
survivors' unit tests                3 caught, 0 missed
sign-off, 150 MHz (6.666 ns)         SIGNOFF PASS rubavu_sdd_150: 31 passed; not applicable:
                                     rebuilt, levels, faults
frozen parts, 150 MHz against 145    PASS: 19 macros, 52,877 VDD and 53,409 VSS shapes, 16 scan chains
==================================== ==================================================================

These are the figures of the two sign-off runs (``report.json`` of each):

=============================== ================================ ================================
Figure                          145 MHz                          150 MHz
=============================== ================================ ================================
period                          6.896 ns                         6.666 ns
setup WNS, func, slow corner    +0.321 ns                        +0.127 ns
setup WNS, shift, slow corner   +4.354 ns                        +4.354 ns
hold WNS, every mode and corner +0.053 ns (func, fast)           +0.060 ns (shift, fast)
setup TNS                       0 in both modes                  0 in both modes
ECO touched instances           \-                               22 (10 added, 9 resized, 3 moved)
                                                                 of 7,546 allowed
power, workload run             114.7 mW                         118.6 mW
static IR drop, VDD and VSS     0.080%, 0.084%                   0.083%, 0.087%
coverage, lines and branches    99.4%, 98.5%                     99.4%, 98.5%
mutants, general and control    28 of 30, 16 of 20               28 of 30, 16 of 20
tile interval, densest maps     4,665 cycles, 4,792 cycles       4,665 cycles, 4,792 cycles
output latency, solve           3,640 cycles, 168 cycles         3,640 cycles, 168 cycles
synthesized cells, registers    163,579, 19,819                  163,579, 19,819
die                             3470.88 x 1727.46 um             3470.88 x 1727.46 um
router DRC, kit DRC, LVS        0, 0, 0                          0, 0, 0
=============================== ================================ ================================

The runs' notes are the same as in the run record Sign-off runs: 1,706 of 64,274 compare points of the equivalence proof rest on random cycles, the kit's extra DRC rules and density are not run, the SRAMs are black boxes to DRC and LVS, and glitch power is left out. Our own equivalence proof runs with the control rule off.

Release runs
------------

``signoff run signoff/rubavu_sdd.toml --release -j 8`` and ``signoff run signoff/rubavu_sdd_150.toml --release -j 8`` then ran on the same databases and sources, each into a folder of its own:

=============== ========== ========= ============================================================
Configuration   Verdict    Time      Line
=============== ========== ========= ============================================================
rubavu_sdd      PASS       2,183 s   SIGNOFF PASS rubavu_sdd: 30 passed; not applicable: frozen, rebuilt,
                                     levels, faults
rubavu_sdd_150  PASS       2,076 s   SIGNOFF PASS rubavu_sdd_150: 31 passed; not applicable: rebuilt,
                                     levels, faults
=============== ========== ========= ============================================================

Both release runs gave the figures of the ``make signoff`` runs above, with setup +0.321 and +0.127 ns and hold +0.053 and +0.060 ns. At a release the command leaves the kit's extra DRC rules out for a design of over 10,000 cells, as the configuration already does, and it found nothing open: ``signoff/pending`` is empty.

Open at the release
-------------------

- Review finding R5: global routing of the 145 MHz layout overflows by one track at the east mouth of the channel ``tb_south``. Detailed routing ends clean (run record Arm-table layout).
- The equivalence proofs are not complete, as above.
- The block has 163,579 synthesized cells, above the 150,000 to which the requirements expect the sign-off to fit at 130 nm.
- No view has been tried in a chip-level integration.

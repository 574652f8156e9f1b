Timing ECO rounds to 150 MHz
============================

This is the first try of the ECO stage (``make eco``) on the routed 145 MHz database of commit 9b96a38, the layout that signed off at 6.896 ns, copied from its build. The ECO scripts are those of the commit that adds this record. The 145 MHz database will be rebuilt from a later RTL freeze, and the rounds will then be run again on it.

Timing against sign-off
-----------------------

The ECO can only repair what its own timing shows, so we first compared it with sign-off on the start layout at 6.666 ns. With the flow's extraction as it is, the worst setup slack read +0.262 ns at the slow corner, against +0.083 ns in sign-off's slack check (run record Sign-off runs). Timing the same layout in the router with sign-off's own parasitics gave +0.082 ns setup and +0.034 ns hold, which are sign-off's figures, so the gap lies in the parasitics alone. Sign-off reads the wires at the slow corner with 12% more capacitance than the rules' nominal values and at the fast corner with 12% less. Each ECO session therefore reads its extraction twice, scaled by those factors, and the worst setup slack then reads +0.115 ns.

What is left is the difference between the router's extraction and OpenROAD's, which sign-off runs. We compared the two readings end by end:

=============================== ========= ============ ============ =====================
Ends                            count     mean gap     ECO above    ECO above, near fail
=============================== ========= ============ ============ =====================
setup within 0.6 ns, slow       517       -30 ps       52 ps        47 ps (38 ends)
hold within 0.2 ns, fast        11,235    +3 ps        60 ps        56 ps (233 ends)
=============================== ========= ============ ============ =====================

The gap is the ECO's slack minus sign-off's, and "near fail" means under 0.3 ns of setup or 0.1 ns of hold in sign-off. Since the ECO reads some ends up to 52 ps (setup) and 60 ps (hold) better than sign-off, it repairs every end under 0.06 ns in either check.

Rounds
------

The table is ``build/flow/eco_150/rounds.rst``, which ``scripts/eco_rounds.py`` writes at the end of ``make eco``. Slack is in ns at 6.666 ns with the ECO's extraction. Hold is the worst of both modes at each corner. Touched counts the instances added, resized or moved against the start, with fill cells aside, out of the 6,309 that 4% of 157,729 allows. DRC and overflow are those of the round's own incremental route.

========= ============== ============== =============== =============== ============= ============= ===== ======= ======= ===== ========== === ========
Round     Setup WNS func Setup TNS func Setup WNS shift Setup TNS shift Hold WNS slow Hold WNS fast Added Removed Resized Moved Touched    DRC Overflow
========= ============== ============== =============== =============== ============= ============= ===== ======= ======= ===== ========== === ========
0 (start) +0.115         0.000          +4.247          0.000           +0.183        +0.039        0     0       0       0     0 of 6309  \-  \-
1         +0.115         0.000          +4.246          0.000           +0.196        +0.048        23    0       0       0     23 of 6309 0   0
2         +0.115         0.000          +4.246          0.000           +0.196        +0.053        25    0       0       0     25 of 6309 0   0
========= ============== ============== =============== =============== ============= ============= ===== ======= ======= ===== ========== === ========

Round 1 found no setup end under the margin in either mode. The worst func path, from the solver's ``word[23]`` to ``b_operand[29]``, had +0.115 ns, and shift's worst setup was +4.247 ns. It found 23 hold ends under 0.06 ns at the fast corner, in four groups:

- 12 SRAM inputs (``A_DIN`` of tile buffers A0 and A2, partial sums PS2 and PS3 and region statistics RS1, and RS1's ``A_ADDR[5]``), each fed by a write-data or address flop next to the macro, down to +0.045 ns.
- 10 AXI4-Lite outputs (``s_axil_bvalid`` and ``s_axil_rdata``), timed for hold against ``axi_clk_fwd`` at the port over short paths from their registers, down to +0.039 ns.
- the input of ``u_regs.s_axil_awready`` from ``s_axil_awvalid``, at +0.057 ns.
- ``s_axil_aclk`` in shift, timed as data against ``core_clk``, at +0.053 ns.

A ``sg13g2_dlygate4sd1_1`` went in front of each SRAM pin and the register input, and in front of the port buffer of each output, since all of these had over 0.6 ns of setup to spare. ``s_axil_aclk`` was left, because its path is the forwarded clock and belongs to the frozen clock tree. The round's route of 45 nets ended with no DRC violation and stored no new congestion.

Round 2 found two more SRAM inputs under the margin, RS0's ``A_ADDR[5]`` at +0.048 ns and A0's ``A_DIN[41]`` at +0.054 ns. Each shares its driver with a pin that round 1 gave a delay cell (RS1's ``A_ADDR[5]`` and A2's ``A_DIN[41]``), and the driver's load fell when the delay cell took over the other pin's wire, so its edge now reaches this pin sooner. Two more delay cells mended them.

Round 3 found only ``s_axil_aclk`` under the margin, which no edit may touch, so the rounds ended there. The ECO added 25 cells and resized or moved none.

Result
------

``make eco`` took 2 min 21 s at four threads, the final stage and GDS included. Sign-off's slack check on the 150 MHz database (``signoff run signoff/rubavu_sdd_150.toml --only slack -j 4``) passed all 36 items in 376 s:

============= ========= ========== ========== ==========
Mode          setup     hold slow  hold typ   hold fast
============= ========= ========== ========== ==========
func          +0.083    +0.203     +0.126     +0.057
shift         +4.441    +0.203     +0.136     +0.057
============= ========= ========== ========== ==========

Setup is as on the start, since no data path changed, and the worst hold at the fast corner rose from +0.035 to +0.057 ns.

Sign-off's frozen check alone (``--only frozen``) passed all six items (logic, ports, pins, pin order, outline and clock tree) against the start's DEF, with 25 cells added, none removed, resized or moved, and 49 nets routed again. The goal on the touched count was not run, because the goals group needs the figures of a whole run.

``scripts/compare_frozen.py`` compared the two databases' DEF files and passed: the 19 macros in the same places and orientations, all 52,877 ``VDD`` and 53,409 ``VSS`` shapes, and the 16 scan chains of 1,106 to 1,109 flops in the same order. It failed, as it should, on three copies of the 150 MHz layout that were spoiled on purpose and not kept: ``u_reduce.u_ps4.u_macro`` moved 10 um east in the database, the scan inputs of two lane flops swapped, and one ``VDD`` stripe deleted from the DEF.

The setup part of the round was tried separately on the same start with a setup margin of 0.25 ns, and that database was not kept. It grouped 16 ends in the solver, the labeler and the reducer, and named weak drivers, long wires and buffer chains on each worst path. Repair then resized 11 cells, three of which moved to legal sites, and the routed func slack rose from +0.115 to +0.190 ns. No cell on those paths qualified for a move of its own.

Not run
-------

The whole sign-off of the 150 MHz configuration has not run, and neither have the equivalence proof, the scan flush and the route checks on its netlist. The ECO does not time the typical corner, which sign-off also checks.

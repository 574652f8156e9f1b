Long paths of the four-lane RTL at 6.666 ns
===========================================

The routed layout of the current RTL missed 6.666 ns by 0.153 ns, on a path of about twenty gates from the labeler input FIFO's read pointer into the label stage's rank count, with a lane and a reducer path close behind (Layout of the four-lane RTL with the three-stage reset synchronizers). We shortened these paths in the RTL without moving any cycle count at the ports. Each build ran ``make gds`` (or ``make place`` and ``make cts``) at four threads, and ``make timing`` timed the saved stages at the slow corner: placed and after the tree with placement estimates, routed with the flow's extraction. The tree stage includes the flow's setup repair, whose margin is 0.23 ns at 6.896 ns.

Cause and fix
-------------

The label stage read its group straight from the FIFO, a 32-way multiplexer on the read pointer, and then went through the line of labels and the rank count. Placed at 6.666 ns this path was -2.237 ns, half of it in a buffer chain from the read pointer:

.. code-block:: text

   0.337 v u_labeler.u_input.read_pointer[3]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
   3.962 v rebuffer38208/X (sg13g2_buf_16)
   8.329 v u_labeler.u_label.a_needed[0]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)
  -2.237   slack (VIOLATED)

The FIFO now keeps its head group in a register, loaded on a read from the group behind it or from the arriving group when that one becomes the head, so the label stage starts from a flop. The row-0 test of the line entry was also moved from the entry's select to its zero test.

The lanes formed ``t = |r| K / 2^16`` as a 16 by 26 bit product in one stage, after ``|r|`` was negated in the stage before. The magnitude stage now starts the product on the ones' complement of ``r`` and adds ``K`` for a negative ``r``, taking the low eight digits of ``|r|``, and the next stage adds the high eight. Only the low 26 bits of the product are kept, as before, which is exact while ``|r|`` is below the cutoff. A comparison of the split against ``floor(|r| K / 2^16)``, for every ``r`` below the cutoff at 49 cutoffs from 1 to 65,535, found no difference.

The reducer decoded the group's center powers and multiplied them in the same stage. It now registers the powers of the odd part of the center, ``2g - 15`` at four lanes, from the group a stage ahead, and the factors of ``LANES`` are shifts. The lane sums are formed as one sum per moment instead of through pair sums.

Results
-------

============================================ ============= ============= ============= =============
Slack at 6.666 ns, ns                        ``a0058be``   ``7b750e8``   ``2f82587``   ``07ae9ae``
============================================ ============= ============= ============= =============
placed, WNS                                  -2.237        -0.178        -0.306        -1.028
placed, TNS                                  -162.37       -2.03         -5.70         -2.47
after the tree, WNS                          -0.518        +0.082        +0.190        +0.025
after the tree, TNS                          -17.51        0             0             0
after the tree, endpoints under +0.3         371           not counted   60            317
after the tree, hold slow and fast           +0.176 +0.099 +0.166 +0.076 +0.137 +0.082 +0.183 +0.100
routed, WNS                                  -0.153        not routed    +0.125        +0.092
routed at 6.896 ns, WNS                      +0.077        not routed    +0.355        +0.322
FIFO to ``a_needed``, placed and after tree  -2.237 -0.503 not read      +0.449 +0.429 not read
lane ``t``, placed and after tree            -0.388 -0.054 not read      -0.081 +0.243 not read
reducer group terms, placed and after tree   -0.798 -0.189 not read      -0.088 +0.190 not read
============================================ ============= ============= ============= =============

``a0058be`` is the RTL before these changes. Its routed figures are those of the earlier record, from the same RTL and flow, and the rest come from our own build of it. ``7b750e8`` has the FIFO head, the lane split and the reducer change. ``2f82587`` adds the row-0 test and is the RTL as it stands. Synthesis of it gave 136,624 cells with 17,719 flops, 159 more flops than the RTL before (57 for the FIFO head, 40 in the lanes and 62 in the reducer), and a die of 3473 x 1727 um (3469 x 1727 um before). Global routing ended with an overflow of 2 tracks and detailed routing with no violation. The lane figure of ``2f82587`` is the worse of its two stages (``low_product`` placed, ``scaled_residual`` after the tree).

``07ae9ae`` also copied the solver's coefficients into flops next to the row surface, to end the long wires from the solver at flops, because the worst placed path of ``2f82587`` runs from those coefficients into the row surface's products. The copy did not gain. Its build came out worse nearly everywhere, on paths that it does not touch, with 62 tracks of global-route overflow against 2, and the row surface kept a placed miss of -0.291 ns (``c5_row_square`` to ``a0``). The copy was taken out again. The flow gives the same figures when the same RTL is built twice (the build of ``2f82587`` repeated every figure of an earlier build of its RTL), so the spread between these builds comes from the netlist and how it is placed, and moves paths by 0.1 to 0.2 ns. Paths that no change touched gained as well for the same reason, for example the lanes' column products, from -1.044 to -0.157 ns placed.

The worst paths of ``2f82587``:

- placed: the row surface's product from the solver's coefficients (-0.306), the lanes' column products (-0.157), the reducer's row sums (-0.149) and the labeler's region engine (-0.033),
- after the tree: the reducer's group terms (+0.190), its lane sums (+0.195), the solver's adder (+0.216) and the lanes' square products (+0.218),
- routed: the reducer's group terms (+0.125), the solver's fold multiplier (+0.158) and the labeler's region engine (+0.166).

The bench gives the same interval (4,665 cycles), offset (3,640 cycles) and solve (168 cycles) as before.

Sign-off timing
---------------

``signoff run --only slack`` on the routed layout of ``2f82587`` passed all 36 items at 6.896 ns, in both modes at the three corners, with +0.085 ns of setup and +0.043 ns of hold (-0.011 and +0.020 ns for the RTL before, earlier record). The same check with ``CORE_PERIOD=6.666`` in the environment, which the constraints read, failed setup by 0.145 ns, on 6 of 36,613 endpoints and 0.420 ns in all, every one in the labeler's region engine:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.14503 ns (at least 0),
     u_labeler.u_engine.carry_root[4]$_DFFE_PP0P_/Q to u_labeler.u_engine.os_spill[2]$_DFFE_PP_/D

This path is the engine's one-cycle loop, in which the carry root of one group joins the roots of the next. The flow's own extraction puts the same path at +0.290 ns at 6.666 ns, so sign-off reads it 0.435 ns worse. In sign-off it has an ``sg13g2_inv_1`` on 126 fF (0.80 ns slew) and an ``sg13g2_nor4_1`` on 55 fF (1.49 ns slew), which the flow's repair did not resize. At 6.896 ns the worst paths of the two are 0.27 ns apart (+0.355 and +0.085 ns), three times the 0.09 ns of the earlier record. That gap and the engine loop are what stand between this RTL and sign-off at 6.666 ns.

Not run
-------

The rest of sign-off was not run on these layouts (electrical, clocks, DRC, LVS and the others), and shift mode was timed only by the slack check.

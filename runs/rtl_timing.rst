Long paths of the four-lane RTL at 6.666 ns
===========================================

The routed layout of the current RTL missed 6.666 ns by 0.153 ns, on a path of about twenty gates from the labeler input FIFO's read pointer into the label stage's rank count, with a lane and a reducer path close behind (Layout of the four-lane RTL with the three-stage reset synchronizers). We shortened these paths in the RTL without moving any cycle count at the ports, and timed each build with ``make place`` and ``make cts`` at four threads, then with the script of ``make timing`` at 6.666 ns on saved copies of each stage (slow corner, placement estimates, propagated clocks after the tree). The tree stage includes the flow's setup repair, whose margin is 0.23 ns at 6.896 ns.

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

============================================ ============= ============= =============
Slack at 6.666 ns, ns                        ``a0058be``   ``7b750e8``   ``c6d7f00``
============================================ ============= ============= =============
placed, WNS                                  -2.237        -0.178        -0.306
placed, TNS                                  -162.37       -2.03         -5.70
after the tree, WNS                          -0.518        +0.082        +0.190
after the tree, TNS                          -17.51        0             0
after the tree, endpoints under +0.3         371           not counted   60
after the tree, hold slow and fast           +0.176 +0.099 +0.166 +0.076 +0.137 +0.082
FIFO to ``a_needed``, placed and after tree  -2.237 -0.503 not read      +0.449 +0.429
lane ``t``, placed and after tree            -0.388 -0.054 not read      -0.081 +0.243
reducer group terms, placed and after tree   -0.798 -0.189 not read      -0.088 +0.190
============================================ ============= ============= =============

``a0058be`` is the RTL before these changes, ``7b750e8`` has the FIFO head, the lane split and the reducer change, and ``c6d7f00`` adds the row-0 test. Synthesis of ``c6d7f00`` gave 136,624 cells with 17,719 flops, 159 flops more than the RTL before (57 for the FIFO head, 40 in the lanes and 62 in the reducer), and a die of 3473 x 1727 um (3469 x 1727 um before). The lane figure of ``c6d7f00`` is the worse of its two stages (``low_product`` placed, ``scaled_residual`` after the tree).

Paths that no change touched gained as well, for example the lanes' column products, from -1.044 to -0.157 ns placed. We did not find out how much of that is the netlist and how much is placement. Placement moves such paths by 0.1 to 0.2 ns from build to build here: the row-0 change made the tree figure better and the placed one worse, on paths it does not touch.

After the tree of ``c6d7f00`` the worst paths are the reducer's group terms (+0.190), its lane sums (+0.195), the solver's adder (+0.216) and the lanes' square products (+0.218). Placed, the worst are the row surface's product from the solver's coefficients (-0.306), the lanes' column products (-0.157), the reducer's row sums (-0.149) and the labeler's region engine (-0.033). The bench gives the same interval (4,665 cycles), offset (3,640 cycles) and solve (168 cycles) as before.

Not run
-------

Routing and sign-off timing were not run on these builds, so the routed figure at 6.666 ns and the sign-off figure at 6.896 ns are still those of the RTL before. Shift mode was not timed.

Layout of the four-lane RTL with the three-stage reset synchronizers
====================================================================

This run built the RTL as committed at four lanes, after the reset synchronizers gained their warning stage and the labeler's set selection became plain multiplexers, with ``make gds`` and then ``signoff run --only slack,electrical,clocks``. Synthesis gave 136,371 cells with 17,560 flops, and the die is 3469 x 1727 um.

An earlier sign-off of this RTL, with a setup repair margin of 0.45 ns, had two misses. Setup missed by 0.136 ns in the labeler, where the larger margin made repair read the clock as out of reach and stop early. Hold missed by 0.035 ns at the fast corner in shift mode, on the port ``s_axil_aclk``. There the forwarded clock is data against the mean arrival of core_clk, and it leaves the divider's gate ahead of the registers' leaves:

.. code-block:: text

   0.6392 ^ u_clock_divider.u_gate.u_icg/GCLK (sg13g2_slgcp_1)
   0.9043 ^ s_axil_aclk (out)
   0.8893 ^ u_labeler.u_input.storage[20][41]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
  -0.0349   slack (VIOLATED)

The margin went back to 0.23 ns, and the post-tree hook now puts a ``sg13g2_dlygate4sd1_1`` before the port buffer of ``s_axil_aclk``. The run after that:

================================ ======== ======== ========
Sign-off, ns                     slow     typical  fast
================================ ======== ======== ========
func setup at 6.896 ns           -0.011   0.953    1.210
func hold                        0.176    0.078    0.020
shift setup at 20 ns             4.523    4.661    4.731
shift hold                       0.176    0.078    0.020
================================ ======== ======== ========

Electrical and clocks passed, with 2.09 ns of tree latency, 159 ps of skew, 56 ps of clock slew at the typical corner and 73 ps of port skew. Global routing overflowed by 13 tracks, 6 of them at the east mouth of the south tile-buffer channel, and detailed routing found no violation. The flow's own extraction read +0.077 ns at 6.896 ns and -0.153 ns at 6.666 ns.

The one failing endpoint is in the labeler, from ``u_labeler.u_input.read_pointer[0]`` to ``u_label.a_needed[0]``, about twenty gates from the input queue's read pointer into the label stage's rank logic. The same path was -0.153 ns at 6.666 ns beside one in the lanes (``g_lane[0].u_lane.magnitude[2]`` to ``scaled_residual[9]``, -0.062 ns) and one in the reducer (-0.009 ns). The earlier RTL routed at +0.338 ns and signed off at +0.143 ns on the same flow, so the gap lies in the RTL change and not in the layout. A register between the read pointer and the rank logic would close it.

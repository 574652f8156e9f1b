First layout of the eight-lane RTL
==================================

The RTL as first committed (``LANES`` = 8) was synthesized, floorplanned, placed, given its clock tree and routed with the flow of that time: 30 um routing corridors, a 180 um gap between the tile-buffer columns and no setup margin in repair. Synthesis gave 178,521 cells, of which 21,871 flops, and the 62% outline came to 3747 x 1875 um, a die of 7.02 mm2.

It does not close. Placed and timed at 6.666 ns at the slow corner, with scan flops, clock gates, OCV and uncertainty, the layout missed by 2.108 ns with a TNS of -1331.5 ns, against a target of -0.33 ns. The worst path of each unit:

=============== ========= ======== ===============================================================
Unit            endpoints WNS (ns) worst path
=============== ========= ======== ===============================================================
labeler             1,059   -2.108 ``u_engine.r2_blk_start[3]`` to ``u_engine.r2_item_root[1]``
lanes                 583   -1.507 ``g_lane[3].u_lane.square_product[3]`` to ``residual[4]``
reducer               148   -1.363 ``lane_terms[271]`` to ``y2[32]``
row surface            81   -1.097 ``row_centered[5]`` to ``c4_row[45]``
solver                159   -1.044 ``a_operand[12]`` to ``u_multiplier.low_product[35]``
control                 6   -0.494 ``event_arrived[0]`` to ``tiles_done[31]``
tile store              5   -0.244 ``u_core_reset_sync.stage[1]`` to ``bank_enable[0][2]/RESET_B``
=============== ========= ======== ===============================================================

After the tree the flow's repair left -1.258 ns at 6.896 ns on the labeler's merge loop (``r2_blk_start[2]`` to ``slot_root[23][6]``), which needs a period of 8.154 ns. The routed layout, timed with placement estimates at 6.896 ns, showed three more kinds of miss: the stream ports (``m_axis_tready`` to ``u_output.label_beats[8]``, -0.606 ns), ``s_axis_tvalid`` straight into the loader's clock-gate enable (``u_loader.u_unit_gate.u_icg/GATE``, -0.300 ns) and the control unit's event counters (-0.878 ns). Global routing overflowed by 57 tracks and detailed routing found no violation.

The synchronized core reset fans out to every flop's RESET_B through one buffer tree, and its recovery check misses by 0.244 ns here (``u_core_reset_sync.stage[1]`` to the tile store). A pipelined or duplicated reset release would take that path off the critical list.

These figures, with the cell count in the lane-count record, led to the four-lane evaluation in the four-lane layout record.

SRAM capture placement
======================

The first full flow ran on a development netlist of the 19 SRAMs with synthetic logic, which is not part of the repository, before the RTL was complete. After the clock tree the SRAM read paths missed 6.896 ns by up to 0.394 ns at the slow corner:

.. code-block:: text

   1.709 ^ u_tile_store...u_macro/A_CLK (RM_IHPSG13_1P_256x64_c2_bm_bist)   slew 0.482
   7.514 ^ u_tile_store...u_macro/A_DOUT[30]                                 5.805
   8.029 ^ max_cap29462/X (sg13g2_buf_8)                                     0.515
   8.256 ^ u_tile_store...read_data[30]$_DFF_P_/D
          -0.387   slack (VIOLATED)

Two things were wrong. The capture flop stood about 500 um from its A_DOUT pin, and the leaf clock buffer of the SRAM stood on the far side of the next macro, so that a 0.18 pF wire slowed the clock edge and with it the macro's clock-to-output. Both came from the channel density limits. Global placement honours a partial blockage, but detailed placement reads every blockage as a hard one and had moved all 751 cells out of the tile-buffer channel.

Since then ``flow/capture_place.tcl`` runs after global placement. It puts every flop whose D pin an A_DOUT pin reaches, with the buffers and inverters in between, at that pin in the channel, and removes the density limits before legalization.

=========================== ======== ========
Slow corner, after the tree Before   After
=========================== ======== ========
WNS at 6.896 ns             -0.394   +0.191
skew of the tree            880 ps   221 ps
=========================== ======== ========

At 6.666 ns the tree then left -0.039 ns. The skew figure also reflects the bound ``-max_skew 0.25`` that was added in the same step, since the tree builder otherwise spends skew on timing.

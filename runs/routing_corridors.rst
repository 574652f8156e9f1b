Routing corridors beside the macro columns
==========================================

The first global route of the real RTL ran while the labeler and output formatter were being written, with small stand-ins for those two units and their six SRAMs. It overflowed by 996 tracks on 537 GCell edges, all but a few vertical:

======================================= ===========================
Place                                   Overflow (usage - capacity)
======================================= ===========================
east die margin beside the PS column    about 650
gap between the tile-buffer columns     about 350
west die margin beside the tile buffers about 250
======================================= ===========================

Metal2 and Metal4 cannot cross a macro, so the nets shared by the macros of one column (address, enables and write data of the PS and TB banks) ran up and down the 15 um die margins and the 120 um column gap. The channel mouths themselves were at 33 to 75% of their tracks.

The fix widened what those nets use: 30 um die margins east and west, a 180 um gap between the tile-buffer columns and a Metal2 layer adjustment of 0.5 in place of 0.65. The same netlist then overflowed by 45 tracks. On the complete RTL at four lanes the corridors were widened once more to 40 um, which cleared the east margin (from 14 to 9 tracks, with what remained in the center), and the Metal3 adjustment went to 0.4, which left 6 tracks in two spots at the east mouth of the south tile-buffer channel and above the EQ pair. Detailed routing was clean in every one of these runs.

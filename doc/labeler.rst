Labeler
=======

The labeler turns the final pass's classified pixels into the east stream. It gives every pixel its provisional label as the groups arrive and sends the label beats at once, so the first label beat leaves a fixed number of cycles after the first group. Behind the label stage a region engine follows the runs of defect pixels from row to row, keeps the statistics of every open region in a register line, and writes the equivalence table (EQ) and the region statistics (RS) only when labels merge or regions close. After the pass the trailer walks the labels once to form the label map, and once more to read out the records of the reported regions. ``sdd_output`` is the register slice between the labeler and the port. The results are those of the specification's sections Provisional labels and Region statistics and records, and the reference model ``model/sdd_labeler.py`` computes them.

Ports
-----

=================== ===== ================ ==========================================================================
Port                Dir   Width            Function
=================== ===== ================ ==========================================================================
``clk``             in    1                core_clk
``rst_n``           in    1                synchronized core reset, active low
``test_enable``     in    1                ``test_mode`` or ``scan_en``, for the unit's clock gate
``class_valid``     in    1                a group of final-pass classes is on ``classes``
``class_tag``       in    ``pixel_tag_t``  its tag
``classes``         in    ``LANES*22``     lane ``l`` in bits ``22l+21:22l``: defect, strong, pit, bump, ``r[17:0]``
``final_ready``     out   1                room for 16 groups beyond those in flight
``tile_begin``      in    1                one-cycle pulse before a tile's first final-pass group
``tile_number``     in    16               valid with ``tile_begin``
``tile_fallback``   in    1                valid with ``tile_begin``
``out_valid``       out   1                a beat is on ``out_data``
``out_ready``       in    1                ``sdd_output`` takes it
``out_data``        out   64               label, map, record or summary beat
``out_user``        out   1                1 on trailer beats
``out_last``        out   1                1 on the summary beat
``busy``            out   1                a tile's labels or trailer are pending
=================== ===== ================ ==========================================================================

``sdd_output`` has the same ``clk``, ``rst_n`` and ``test_enable``, takes ``in_valid``, ``in_ready``, ``in_data``, ``in_user`` and ``in_last`` from the labeler, and drives the ``m_axis_*`` port and three pulses (see Output formatter below). All outputs of both units are registered.

Groups arrive in raster order, one a cycle at most, and only in the final pass. They pass an input register and enter a FIFO of 32 groups. The FIFO keeps its head group in a register of its own, loaded on each read from the group behind it, so that the label stage starts from a flop and not from the FIFO's read multiplexer. This changes no cycle count. ``final_ready`` promises room for every read issued in the last 12 cycles and 16 more (see Stalls), so a read that reaches the labeler up to 12 cycles after its issue always fits. It is low from the arrival of a tile's last group until that tile's summary beat has been handed to ``sdd_output``, so that one tile's trailer never meets the next tile's labels. ``tile_number`` and ``tile_fallback`` take effect with the tile's first group, because the next tile's ``tile_begin`` may come while a trailer runs.

Label stage
-----------

The label stage reads one group from the FIFO each cycle, together with the provisional labels of the row above from a 64-entry line of 8-bit labels. A pixel that starts a run takes the label of the pixel above it when that label is not 0, and otherwise a new label from the tile's counter. New labels in one group are numbered from the counter in column order, so the counter is the only state that one group passes to the next besides the last pixel's label. Once the counter has reached 255, a run that needs a new label gets label 0 and the tile's overflow flag is set. The group's labels replace the upper row's in the line and go out as a label beat (two groups a beat at four lanes).

The first label beat of a tile reaches ``out_valid`` a fixed number of cycles after its group's ``class_valid`` (see Timing). The label stage waits only for output back-pressure and for the region engine, so a stall never changes a label.

Region engine
-------------

Every quantity that a region record needs is a commutative sum or extreme: the area adds up, the bounding box and the peak take extremes, and the flags take an OR. A region's statistics can therefore be kept in parts, one part per run, and added up when the region closes. The engine keeps one entry per run of the previous row in a line of 32 entries, one per column pair, because a row has at most one run ending in each pair. An entry holds the root label of the run's region and the statistics collected so far for that run (its bundle). The entry lives in the pair of the run's last column and is read in the group of the run's first column. Pixels with label 0 count as blank, because they belong to no region.

Blocks
~~~~~~

Within a row pair the runs of the upper and the current row form blocks, the connected groups of runs that overlap. A block covers an interval of columns, and two columns ``c`` and ``c+1`` of one block are always joined by a run of either row that covers both, so the block boundaries follow from the two rows' masks alone. The engine walks each block from left to right:

#. The bundle of every upper run is added where that run starts.
#. Every current pixel is added where it lies.
#. Where a current run ends, everything added since the previous current run's end is written to that run's entry, and the sum starts again from empty.

Every upper run of a block overlaps a current run of the block, so it starts before the block's last current run ends, and nothing is left over at the end of a block that has current runs. The region's total stays split across its runs, and no part is counted twice. For example, an upper run over columns 0 to 20 above current runs 0 to 3 and 10 to 12 gives the first current run the upper bundle and its own four pixels, and the second current run its three pixels.

Inside a group the sums are a segmented scan, and only the block that is still open at the group's right edge (the carry) passes state to the next group. A column pair holds at most one upper bundle and one pair of current pixels, so the scan runs over the pairs and yields a sum only where it is needed, at each pair's deposit column and at the right edge. The engine is pipelined in three stages. The first stage scans the group's current pixels, the second reads the upper entries from the line, scans them and orders the group's items, and the third adds the carry, writes the group's entries and handles roots, merges and orphans. Only the carry and the line are updated from one group to the next. A group waits one cycle before the first stage for the next group of its row, whose first defect bit tells whether a run ends at the group's right edge.

Roots and merges
~~~~~~~~~~~~~~~~

Each region is named by its root, the smallest provisional label in it. The roots in a block are those of its upper runs and the new labels of its current runs. Blocks of one group that share a root belong to one region as well, so the third stage joins them before taking the minimum. Every other root of the block loses to the minimum and is written to EQ as ``EQ[loser] = winner``, so a parent is always smaller than its child. The losers are renamed to the winner in every line entry and in the arm table (below) in the same cycle. New labels need no EQ write, because a register bit per label marks the labels that have an EQ entry, so EQ is written only on merges (254 at most in a tile). A group gives at most ``LANES/2`` EQ writes. They are registered, packed into the ports of a queue of 32 in the next cycle, and written one a cycle.

Closing and arm ends
~~~~~~~~~~~~~~~~~~~~

A block without current runs is a single upper run that ends there (an orphan). The third stage takes the items of a group region by region, and the items of one region are those that it joins by block or by root. A region closes in the group when all its items there are orphans and no line entry other than those of the group's own items holds its root. Its record is the sum of its orphans' bundles and of what the region still owes from earlier arm ends (see below). Closing regions wait in the orphan stage and leave for RS one a cycle, with ``y_max`` the row above and the root as the address. The third stage takes the next group only once the orphan stage will be empty after the cycle, so a group in which more than one region closes costs a cycle for each close beyond the first.

When the region lives on, its orphans only end some of its arms, and their bundles must reach the region's record another way. We keep what a region owes in an arm table, each entry a root and a bundle, and pay it into the next entry of that region that the third stage writes. In the cycle after a group, the orphan stage adds the region's orphans and its arm table entry, if it has one,

- into the entry of the region's first current run that ends in the group, when stage two does not read that entry in the same cycle,
- otherwise into the region's arm table entry, or into a free one.

A region without orphans that has an arm table entry is handled the same way, so the entry is paid in at the region's next run end and a region never holds two entries. A merge that joins two regions with entries sums them into one. Every add ends in the cycle after the group, so arm ends never hold the stages.

The third stage decides all this when it takes the group. In the same cycle it compares the table's roots with the group's item roots, takes a copy of each matched entry's bundle, frees the matched entries that the group pays in or closes, takes free entries, and writes every entry's root with the renames of the group's merges. The next group therefore matches the table as it stands after these decisions. Only the bundles follow a cycle later, and a group that copies an entry whose bundle the orphan stage writes in that cycle takes the new bundle directly. Every region closes at the blank row after row 63, so the table is empty when the trailer starts, and the engine reports that it is done only then.

For example, a band whose run over columns 0 to 5 splits into runs at 0, 2 and 4, and then keeps only the run at 0, ends two arms at four lanes. The arm at column 2 lies in the group of column 0, so its bundle is added to the new entry of column 0 in the next cycle. The arm at column 4 comes a group later and goes into an arm table entry, which is paid into the entry below column 0 when the next row reaches it.

Stage two reads the entry of an upper run that leaves its group to the right through a read port of its own. At a row's first group this may be the entry that the third stage writes in the same cycle, where a run of the row above spans from the first group to the last. Stage two then takes the run with an empty bundle and with the root that the third stage writes, and the third stage puts the written bundle into an arm table entry of that root, together with the adds of that root's region in the group. The run's region then owes it like an arm end.

The arm table never fills. A region owes only while it lives, and it pays at its next run end, so in most row passes it owes from an arm end of the current pass or of the one before. In the first case it held two runs of the upper row, the arm that ended and the run that kept the region alive. In the second it still holds a run of the upper row, and it held two runs of the row before. With ``a`` regions of the first kind and ``b`` of the second, ``2a + b`` is at most 32 and ``b`` at most 16, so at most 24 regions owe at once. A region can owe longer only when the run end it should pay into is read by stage two in the next cycle, or when it is the straddling entry above. Both need an upper run from one of the row's first two groups to one of its last two (50 columns or more at four lanes, 34 at eight), and an upper row with such a run holds at most 8 runs at four lanes and 16 at eight, one for each region that owes. A group takes at most ``LANES/2 + 1`` entries, one for each region with orphans and one for a straddling entry, and the entries that it frees can be taken from the next group on. The table therefore has ``24 + LANES/2 + 1`` entries, 27 at four lanes, and an assertion in the engine checks at every group that a free entry was there. The unit testbench fails a tile whose table holds more than 24 entries.

The third stage decides a whole group in one cycle and feeds the next group's decision, so we find as much of its input as we can a cycle earlier and keep it in flops. Stage two registers which of the group's items share a block, which items lie in the block of each column and each run end, and how the item roots compare. The roots compared are those that the third stage will see, so they already carry the renames of the cycle in which stage two reads them, the root written into a straddling entry, and the root that the carry takes from the group ahead. The slot of the upper run that leaves each group to the right is found for the whole row when the upper mask is written. In the third stage the arm table's hits, free entries and takes are one-hot, and each sum of bundles is formed in one step, with one adder for the area and each extreme picked by comparing every pair of parts.

The statistics
~~~~~~~~~~~~~~

A bundle is 52 bits: area (13), ``x_min``, ``x_max`` and ``y_min`` (6 each), the pit, bump and strong flags, and the peak as an 18-bit key. The key is the sign below the low 17 bits of ``r``, inverted when ``r`` is negative (which gives ``|r| - 1``), so that the larger key is the peak of the specification (the positive value wins a tie) and neither the key nor its inverse needs a carry chain. ``y_max`` is not carried, because a region closes in the row after its last pixels, or at the blank row after row 63.

Stalls
------

The label stage takes one group a cycle unless one of these holds it:

- the EQ queue has no room for the merges of the group and of the one before it,
- the orphan stage still holds a close from the group before (one cycle for each region beyond the first that closes in a group),
- output back-pressure.

Arm ends and the straddling entry at the start of a row never hold it.

``final_ready`` is high while the FIFO count, plus the cycles with ``final_ready`` high among the last 12, plus 17, is at most 32. A single bubble in the label stage therefore costs at most one issue cycle, not a wait for the reads in flight.

The worst case follows from the label count. Every provisional label either loses a merge once, which writes it to EQ, or stays a root until its region closes, once, so the EQ writes ``W`` and the closes ``C`` of a tile add up to at most 255. A group holds at most ``LANES/2`` orphans, so at most that many regions close in it, and each beyond the first costs a cycle. The closes therefore cost at most ``C/2`` cycles at four lanes and ``3C/4`` at eight. A group also gives at most ``LANES/2`` EQ writes, and the queue writes one a cycle. It holds the label stage back only while it holds more than 28 words at four lanes (24 at eight), and only a group with more than one write fills it, by at most one word beyond the one written in that cycle at four lanes (three at eight). So the EQ stalls are at most the number of groups with two writes less 28, which is at most ``W/2 - 28``, and at most ``3W/4 - 24`` at eight lanes. Together the stalls are at most ``(W + C)/2``, or 127 cycles, at four lanes, and ``3 (W + C)/4``, or 191 cycles, at eight. The interval leaves 233 cycles of margin at four lanes (4,898 less 4,665) and 231 at eight (2,850 less 2,619, as Verilator measures it).

A checkerboard of eight rows reaches the bound. Its 255 single pixels lie two to a group of four columns (four to a group of eight), and each closes in the row below it, so every group of those rows closes two regions at four lanes and four at eight. That gives 127 groups with two closes and one with one, or 127 cycles, at four lanes, and 191 cycles at eight. A map never stalls the final pass when no group closes two regions and the merges outnumber the cycles of any span of the pass by at most 28. Forking bands, combs, nested arches, stripes and grooves of any width, and full or empty tiles are all of this kind.

The engine of the checkerboard waits 127 cycles at four lanes and 191 at eight, which cost the pass 126 and 190 issue cycles. The unit testbench (``tests/unit/labeler/run.py``, seed 1, Verilator) measures these stalls of the pass and arm table peaks. Its runner fails a tile with the output always ready whose stall is above the bound of its label count.

======================================== ============ ============ ==========
Map (output always ready)                8 lanes      4 lanes      table (4)
======================================== ============ ============ ==========
random sparse pixels, 8%                 38           11           0
two grooves with burrs                   0            0            0
5 stripes, 32 stripes, empty tile        0            0            0
255 single pixels, then a scratch        190          126          0
worst merge map                          47           0            1
checkerboard of eight rows (the bound)   190          126          0
combs                                    0            0            1
nested arches                            0            0            8
forking bands                            3            0            3
full tile                                0            0            1
arch ends, owing merges, paid twice      0            0            1 to 5
sixteen nested arches ending at once     11           7            16
fork rows                                0            0            0
long runs                                0            0            1
dense random pixels, 45%                 40           12           2
======================================== ============ ============ ==========

Before the arm table, the same testbench measured 609 and 625 cycles for the forking bands, 19 and 20 for combs and 59 and 60 for the full tile, at eight and four lanes.

Trailer
-------

After the tile's last group the engine runs one blank row through its stages, so that every entry of row 63 closes or ends an arm as above. When the EQ queue is empty and the last RS record is written, the trailer starts.

Map phase. The labels 1 to 255 are walked in order, one every three cycles. A label with no EQ entry is a root, and one read of RS tells whether its region is strong. A strong root gets the next final label, any other root gets 0. A label with an EQ entry reads its parent ``p`` (smaller than itself), then ``EQ[p]``, which by then holds ``p``'s final label. Every label's final label is written back into its own EQ entry, and every eight labels form a map beat. Labels above the counter are never used and map to 0 without any access.

Record phase. The labels are walked again, one a cycle, reading their final labels from EQ. A label whose final label is one more than the last reported one is the root of the next region, and its record is read from RS. The summary beat follows the last record.

The map phase takes 770 cycles whatever the map, and the record phase one cycle a label up to the counter. From the arrival of a tile's last group to the acceptance of its summary beat the testbench measures 797 to 1,082 cycles, at either lane count. The next tile's final pass starts at least three fit passes later, so the trailer never delays the next tile's first label beat while ``m_axis_tready`` stays high.

Memories
--------

The labeler alternates between the two EQ tables and the two RS sets from tile to tile. Because a tile's trailer must leave before the next tile's labels, and the next final pass begins only after the trailer, the labeler never uses both sets at once.

=========== ========= =========================================================================
Memory      Address   Word
=========== ========= =========================================================================
EQ          label     parent label in bits 7:0 during the pass, final label after the map phase
RS bank 0   root      record bits 47:0 (the region record of the interface specification)
RS bank 1   root      record bits 63:48 in bits 15:0, the strong flag in bit 16
=========== ========= =========================================================================

The labeler reads and writes a table only for its own tile, and never reads an EQ entry that it has not written in that tile, because the register bits of linked labels and the counter tell it which entries are valid.

Output formatter
----------------

``sdd_output`` is a two-entry register slice, so that ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tuser`` and ``m_axis_tlast`` come from flops and a full-rate stream passes without a bubble. It counts the label beats (``tuser`` = 0) accepted at the port.

=========================== ================================================================
Pulse                       Raised for one cycle, in the cycle after
=========================== ================================================================
``labels_done``             the 512th label beat of a tile is accepted at the port
``event_tile_done``         a summary beat (``tuser`` and ``tlast``) is accepted
``event_label_overflow``    a summary beat with bit 8 set is accepted
``event_fit_fallback``      a summary beat with bit 9 set is accepted
=========================== ================================================================

Timing
------

================================================================ ======= =======
Figure                                                           8 lanes 4 lanes
================================================================ ======= =======
``class_valid`` of a group to ``out_valid`` of its label beat    4       5
``in_valid`` to ``m_axis_tvalid`` through an empty slice         1       1
================================================================ ======= =======

Both units stop their clocks while they are idle. The labeler's clock runs while a tile is open, a final-pass group or ``tile_begin`` arrives, a beat waits at its output or ``final_ready`` is low, and that of ``sdd_output`` while it holds a beat, sees ``in_valid`` or has a pulse to give.

Verification
------------

The unit testbench in ``tests/unit/labeler`` drives the twenty-four maps of its runner, generated with the reference model, through ``sdd_labeler`` and ``sdd_output`` at eight and four lanes, with the output always ready, randomly ready half of the time or low one cycle in eight. It compares every beat, ``tuser`` and ``tlast`` with the model, and checks each ``labels_done`` and event pulse against the beat it follows. A model of the sequencer issues a read in each cycle with ``final_ready`` high and delivers it 12 cycles later. The next tile begins 200 cycles after a tile's last label beat, sooner than the fit passes allow, so that ``final_ready`` and the tile number are exercised across a running trailer. The testbench prints, per tile, the stall cycles, the pass length, the label offset, the trailer length and the peak number of arm table entries. The runner fails a tile with the output always ready that stalls longer than the bound of its label count (``stall_bound`` in the reference model), and any tile whose table holds more than 24 entries. The maps added for the arm table are the three cases of the table's design review (arches whose left arm ends a group before the right one closes them, an arm end whose region merges in the next group, and an owed bundle next to a second run end of its region), sixteen nested arches whose left or right arms all end in one row, regions that fork and end an arm every third row, runs from the first group to the last beside short runs at the edges, dense random pixels, and the checkerboard that reaches the stall bound. It runs in Verilator and in the four-state simulator.

Synthesis of ``sdd_labeler`` alone (``tools/synth_labeler.tcl``) at 6.666 ns, at the slow corner, with the register enables turned into clock gates as in the block's flow and with the layout estimate of synthesis, gives 63,339 cells (10,290 registers) at four lanes, where the RTL before the arm table gave 34,599 (8,190). Most of the difference is the arm table: 27 entries of a root and a 52-bit bundle, the three copies that a group takes from it, the writes of the orphan stage into the table and the line, the root compares and renames, and the flops that hold the third stage's inputs a cycle early. ``sdd_output`` takes 581 cells.

Synthesis meets any clock that it can reach with a few hundredths of a nanosecond to spare, because it spends the rest on area, so the labeler's 0.02 ns at 6.666 ns says little about what a layout may lose. We therefore judge the region engine by synthesizing it alone at shorter periods. It meets 4.666 ns, 2 ns below the clock. The first RTL of the arm table, before the third stage's inputs were registered and its selects made one-hot, missed 4.666 ns by 1.09 ns on stage two's straddle read into the upper scan, and by 1.06 ns on the path from the group in stage one through the straddle search and the third stage's decisions to the table's roots. These are unit-level estimates, not placed timing.

Where the area goes
-------------------

The unit synthesis of the release 1.1 RTL (``tools/synth_labeler.tcl sdd_labeler 6.666``, four lanes) gives 63,339 cells, 10,290 of them registers. ``scripts/labeler_structures.py`` splits the flat netlist by structure. A register counts for the structure that its name gives, and a logic cell is shared in equal parts among the structures whose registers, memory pins or outputs it reaches. The six macros are not counted.

=================================== ======== ==========
Structure                           Cells    Registers
=================================== ======== ==========
arm table                           15,005   1,647
orphan stage                        12,412   665
region line                         12,407   1,952
engine stages one and two, carry    6,783    1,118
input FIFO                          4,697    2,009
label stage                         3,905    848
EQ queue                            2,631    614
trailer                             2,611    986
third stage's registered inputs     1,058    64
memory ports, tile state            1,103    320
output register                     720      67
total                               63,333   10,290
=================================== ======== ==========

The arm table and the orphan stage, whose adds exist to pay owed bundles into the line and the table, take 27,417 cells, and the region line holds a 52-bit bundle for every run. All three exist because a region's statistics are kept in parts, one per run, so a run that ends while its region lives on leaves a part that must be carried somewhere. ``sdd_output`` is synthesized apart and takes 581 cells.

Region table
------------

Release 1.2 keeps a region's statistics in one place instead of in parts. A region table holds one entry per open region, with the region's root and its whole bundle, and each line slot holds only the valid bit and the index of its run's entry. The third stage reads the entries of a group's items, adds the group's current pixels to the region that they join, and writes the sum back into one entry. An arm end then needs no action at all, because its pixels are already in the entry. The arm table, the orphan stage's adds, the upper bundle scan and the bundle of every slot go.

The engine keeps its three stages and the conditions under which each stage moves, so the labels, the stalls and every cycle count stay those of release 1.1. The closes and the EQ writes leave exactly as before, so the stall bound of Stalls holds unchanged at both lane counts.

Operation per group
~~~~~~~~~~~~~~~~~~~

Stage one finds the runs, blocks and items as before, and registers one pixel part per column pair, the statistics of the pair's current pixels. Stage two reads each item's slot index, with the renames of the cycle applied, and the root of that entry. It registers which items share a block or an entry, how their roots compare and which pairs lie in each item's block, as before.

The third stage joins items by block or by entry into regions, as it joined them by block or by root. For each region it forms one sum from the entries of its items, each entry taken once, and the pixel parts of its blocks. A block without items is a new region, and a free entry is taken for it with the block's first new label as its root. Then:

- A region that lives on writes its sum into the entry of its smallest root. Every other entry of the region is freed, its root is written to EQ with the smallest root as parent, and every slot, the carry and stage two's reads that hold its index are renamed in the same cycle.
- A region whose items are all orphans and whose entries no slot outside the group holds closes. Its sum and root go to the close stage, which writes RS one record a cycle as before, and its entries are freed.
- Each pair where a current run ends gets its slot written with the index of the run's region. The carry holds the index and root of the block that is open at the group's right edge.

Stage two's read of a straddling slot at a row's first group may meet the third stage's write of that slot. It then takes the index that is written, as it took the written root before.

Table size
~~~~~~~~~~

After each group every live region has a valid slot or is the carry's region. The line has one slot per column pair, so at most 33 regions are live. A group frees entries only at its end, so it needs free entries for its new regions while those that it frees are still taken. A group frees at most ``LANES/2 + 1`` entries, so the table has ``33 + LANES/2 + 1`` entries, 36 at four lanes and 38 at eight, and an assertion in the engine fails when a group finds no free entry. The map that reaches 33 live regions alternates single pixels on even columns in one row with single pixels on odd columns in the next, so that every upper pixel is still open while every current one is taken. The checkerboard of eight rows in Stalls is such a map, and the unit testbench fails a tile whose table holds more than 33 entries.

Estimate
~~~~~~~~

============================== ============ ============
Structure at four lanes        Cells        Registers
============================== ============ ============
region table (36 x 61 bits)    about 12,000 about 2,200
line of indices (32 x 7 bits)  about 1,500  224
sums, renames and closes       about 6,000  about 400
stages one and two, carry      about 5,500  about 900
============================== ============ ============

The engine then takes about 25,000 cells where it took about 48,000 (the arm table, the orphan stage, the line, stages one and two and the registered inputs), and the labeler about 40,000. The input FIFO never holds more than 16 groups: ``final_ready`` is high only while the count, the reads in flight and the margin of 17 are at most 32, which admits 16. A FIFO of 20 groups with a margin of 5 gives the same ``final_ready`` in every cycle and takes about 1,800 cells fewer. The stalls are those of release 1.1, and the table adds none.

Labeler
=======

The labeler turns the final pass's classified pixels into the east stream. It gives every pixel its provisional label as the groups arrive and sends the label beats at once, so the first label beat leaves a fixed number of cycles after the first group. Behind the label stage a region engine follows the runs of defect pixels from row to row, keeps the statistics of every open region in a register table, and writes the equivalence table (EQ) and the region statistics (RS) only when labels merge or regions close. After the pass the trailer walks the labels once to form the label map, and once more to read out the records of the reported regions. ``sdd_output`` is the register slice between the labeler and the port. The results are those of the specification's sections Provisional labels and Region statistics and records, and the reference model ``model/sdd_labeler.py`` computes them.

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

Groups arrive in raster order, one a cycle at most, and only in the final pass. They pass an input register and enter a FIFO of 16 groups. The FIFO keeps its head group in a register of its own, loaded on each read from the group behind it, so that the label stage starts from a flop and not from the FIFO's read multiplexer. This changes no cycle count. ``final_ready`` is high while the FIFO count and the cycles with ``final_ready`` high among the last 12 add up to at most 15, so a read that reaches the labeler up to 12 cycles after its issue always fits, together with the one issued in the cycle that ``final_ready`` takes to fall. The FIFO never holds more than 16 groups, and an assertion fails on a write into a full FIFO. It is low from the arrival of a tile's last group until that tile's summary beat has been handed to ``sdd_output``, so that one tile's trailer never meets the next tile's labels. ``tile_number`` and ``tile_fallback`` take effect with the tile's first group, because the next tile's ``tile_begin`` may come while a trailer runs.

Label stage
-----------

The label stage reads one group from the FIFO each cycle, together with the provisional labels of the row above from a 64-entry line of 8-bit labels. A pixel that starts a run takes the label of the pixel above it when that label is not 0, and otherwise a new label from the tile's counter. New labels in one group are numbered from the counter in column order, so the counter is the only state that one group passes to the next besides the last pixel's label. Once the counter has reached 255, a run that needs a new label gets label 0 and the tile's overflow flag is set. The group's labels replace the upper row's in the line and go out as a label beat (two groups a beat at four lanes).

The first label beat of a tile reaches ``out_valid`` a fixed number of cycles after its group's ``class_valid`` (see Timing). The label stage waits only for output back-pressure and for the region engine, so a stall never changes a label.

Region engine
-------------

Every quantity that a region record needs is a commutative sum or extreme: the area adds up, the bounding box and the peak take extremes, and the flags take an OR. The engine keeps each open region's statistics whole, in one entry of a region table, and follows the runs of defect pixels from row to row in a line of 32 slots, one per column pair, because a row has at most one run ending in each pair. A slot holds the index of its run's region in the table. It lives in the pair of the run's last column and is read in the group of the run's first column. A table entry holds the region's root label and its bundle, the statistics of all its pixels so far. Pixels with label 0 count as blank, because they belong to no region.

Because a region's pixels are all in one entry, a run that ends while its region lives on (an arm end) needs no action, and no part of a region is ever carried anywhere but in its entry.

Blocks
~~~~~~

Within a row pair the runs of the upper and the current row form blocks, the connected groups of runs that overlap. A block covers an interval of columns, and two columns ``c`` and ``c+1`` of one block are always joined by a run of either row that covers both, so the block boundaries follow from the two rows' masks alone. The items of a group are the upper runs that start in it and the carry, which is the block that is still open at the group's right edge, with the index and root of its region. Each item names one table entry. The current pixels of a group are taken as deposits, one for each current run that ends in a pair of the group and one for a run that goes on at the group's right edge. A pixel scan over the pairs forms each deposit's sum.

The engine is pipelined in three stages. The first stage finds the runs, blocks and items and scans the current pixels. The second reads each item's slot and that entry's bundle, and works out which items share a block, which items lie in the block of each column and each deposit, and how the item roots compare. The third stage forms the regions of the group and writes the table, the line and the carry. A group waits one cycle before the first stage for the next group of its row, whose first defect bit tells whether a run ends at the group's right edge.

Regions, merges and closes
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each region is named by its root, the smallest provisional label in it, and a root has one entry. The third stage joins items that share a block, and items of different blocks that name the same entry, into regions. A region's sum is its entries, each taken once, and the deposits of its blocks. A deposit whose block has no item starts a new region, which takes a free entry with the run's new label as its root.

- A region that lives on writes its sum into the entry of its smallest root. Every other entry of the region is freed, and its root is written to EQ as ``EQ[loser] = winner``, so a parent is always smaller than its child. A current run whose new label joins an item's region loses to that region's root in the same way. Every slot, the carry and stage two's reads that name a freed entry are renamed to the winner in the same cycle.
- A region whose items all end in the group without current pixels (orphans), and whose entries no slot outside the group's own holds, closes. Its sum and root go to the close stage, which writes RS one record a cycle, with ``y_max`` the row above and the root as the address, and its entries are freed. The third stage takes the next group only once the close stage will be empty after the cycle, so a group in which more than one region closes costs a cycle for each close beyond the first.
- Every pair of the group gets its slot written, with the index of the run's region where a current run ends and invalid where none does. The slot of an upper run that leaves its group to the right is made invalid when the group of its first column takes it. The carry takes the index, root and sum of the region of the group's last column.

A register bit per label marks the labels that have an EQ entry, so EQ is written only on merges and losing new labels (254 at most in a tile). A group gives at most ``LANES/2`` EQ writes. They are registered, packed into the ports of a queue of 32 in the next cycle, and written one a cycle. Every region closes at the blank row after row 63, so the table is empty when the trailer starts. The slots, the table's valid bits and the carry are cleared by the core reset.

For example, a band whose run over columns 0 to 5 splits into runs at 0, 2 and 4, and then keeps only the run at 0, ends two arms at four lanes. The runs at 2 and 4 hold the band's entry in their slots, and when they end their groups find the entry still held by the slot below column 0, so the band lives on and nothing moves.

Timing of the third stage
~~~~~~~~~~~~~~~~~~~~~~~~~

The third stage decides a whole group in one cycle and feeds the next group's, so as much of its input as possible is found a cycle earlier and kept in flops. Stage two registers the item relations, with the roots that the third stage will see: they carry the renames of the cycle in which stage two reads them, the entry and root written into a straddling slot, and the root that the carry takes from the group ahead. It also registers each item's bundle. Where the third stage takes an item's entry in the same cycle, stage two takes that region's new sum instead of the table's word. The slot of the upper run that leaves each group to the right is found for the whole row when the upper mask is written, and stage one registers it one-hot.

In the third stage every part is compared with every other once for the whole group, straight from the flops, and each region picks its extremes among its own parts, so the compares do not wait for the regions. The area of every set of items, each with the deposits of its block, is added up in the same way, and a region picks its set's sum. Table writes go through one port per deposit and one per region that merged without a deposit. A deposit's port writes its region's sum into the region's entry, or the run's pixels into the entry that a new region takes. A region that neither merged nor took a deposit keeps its entry as it is.

At a row's first group, stage two may read the slot of an upper run that spans to the row's last group while the third stage writes that slot. It then takes the index and root that are written, and the bundle that the third stage writes.

Table size
~~~~~~~~~~

After each group every live region has a valid slot or is the carry's region. A carry that is a current run covers the last column of its group, so no current run ends in the group's last pair, and a carry that is an upper run has its own slot to the right. So at most 32 regions are live after any group. A group frees at most ``LANES/2`` entries, because the carry and an upper run at the group's first column share a block, and it frees them only at its end, while it takes entries for its new regions. The table therefore has ``32 + LANES/2`` entries, 34 at four lanes and 36 at eight, and an assertion in the engine fails when a group finds no free entry. A checkerboard of single pixels reaches the bound. At row 1, group 0, row 0's 32 entries are in use, and the new regions at columns 1 and 3 take two more before columns 0 and 2 close at the group's end. The unit testbench fails a tile whose table holds more than 32 entries after a group, and its map of carried regions holds 32 with the carry's region holding no slot at every group edge.

The statistics
~~~~~~~~~~~~~~

A bundle is 52 bits: area (13), ``x_min``, ``x_max`` and ``y_min`` (6 each), the pit, bump and strong flags, and the peak as an 18-bit key. The key is the sign below the low 17 bits of ``r``, inverted when ``r`` is negative (which gives ``|r| - 1``), so that the larger key is the peak of the specification (the positive value wins a tie) and neither the key nor its inverse needs a carry chain. ``y_max`` is not carried, because a region closes in the row after its last pixels, or at the blank row after row 63.

``y_min`` is written only when an entry is taken. Labels are given in raster order, and every run in a region's top row starts below a blank or label-0 pixel and takes a new label there, so a region's root is created in its top row, and the entry of the root holds the region's ``y_min``. A deposit holds one run's pixels of one group, so it is registered with an area of ``log2(LANES) + 1`` bits and without a top row of its own.

Stalls
------

The label stage takes one group a cycle unless one of these holds it:

- the EQ queue has no room for the merges of the group and of the one before it,
- the close stage still holds a close from the group before (one cycle for each region beyond the first that closes in a group),
- output back-pressure.

Arm ends and the straddling slot at the start of a row never hold it.

Because ``final_ready`` only counts the reads in flight and not a wait for them, a single bubble in the label stage costs at most one issue cycle.

The worst case follows from the label count. Every provisional label either loses a merge once, which writes it to EQ, or stays a root until its region closes, once, so the EQ writes ``W`` and the closes ``C`` of a tile add up to at most 255. A group holds at most ``LANES/2`` orphans, so at most that many regions close in it, and each beyond the first costs a cycle. The closes therefore cost at most ``C/2`` cycles at four lanes and ``3C/4`` at eight. A group also gives at most ``LANES/2`` EQ writes, and the queue writes one a cycle. It holds the label stage back only while it holds more than 28 words at four lanes (24 at eight), and only a group with more than one write fills it, by at most one word beyond the one written in that cycle at four lanes (three at eight). So the EQ stalls are at most the number of groups with two writes less 28, which is at most ``W/2 - 28``, and at most ``3W/4 - 24`` at eight lanes. Together the stalls are at most ``(W + C)/2``, or 127 cycles, at four lanes, and ``3 (W + C)/4``, or 191 cycles, at eight. The interval leaves 233 cycles of margin at both lane counts (4,898 less 4,665 at four lanes, 2,850 less 2,617 at eight).

A checkerboard of eight rows reaches the bound. Its 255 single pixels lie two to a group of four columns (four to a group of eight), and each closes in the row below it, so every group of those rows closes two regions at four lanes and four at eight. That gives 127 groups with two closes and one with one, or 127 cycles, at four lanes, and 191 cycles at eight. A map never stalls the final pass when no group closes two regions and the merges outnumber the cycles of any span of the pass by at most 28. Forking bands, combs, nested arches, stripes and grooves of any width, and full or empty tiles are all of this kind.

The engine of the checkerboard waits 127 cycles at four lanes and 191 at eight, which cost the pass 126 and 190 issue cycles. The unit testbench (``tests/unit/labeler/run.py``, seed 1, Verilator) measures these stalls of the pass and the peak number of live regions in the table. Its runner fails a tile with the output always ready whose stall is above the bound of its label count. The stalls are those of release 1.1 on every map, at both lane counts, because the stages and the conditions under which they move are the same.

======================================== ============ ============ ============
Map (output always ready)                8 lanes      4 lanes      regions (4)
======================================== ============ ============ ============
random sparse pixels, 8%                 38           11           10
two grooves with burrs                   0            0            6
5 stripes, 32 stripes, empty tile        0            0            5, 32, 0
255 single pixels, then a scratch        190          126          32
worst merge map                          47           0            32
checkerboard of eight rows (the bound)   190          126          32
combs                                    0            0            1
nested arches                            0            0            8
forking bands                            3            0            16
full tile                                0            0            1
arch ends, owing merges, paid twice      0            0            5 to 10
sixteen nested arches ending at once     11           7            16
fork rows                                0            0            16
long runs                                0            0            3
dense random pixels, 45%                 40           12           19
carried regions                          23           15           32
======================================== ============ ============ ============

Trailer
-------

After the tile's last group the engine runs one blank row through its stages, so that every region of row 63 closes. When the EQ queue is empty and the last RS record is written, the trailer starts.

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

The unit testbench in ``tests/unit/labeler`` drives the twenty-six maps of its runner, generated with the reference model, through ``sdd_labeler`` and ``sdd_output`` at eight and four lanes, with the output always ready, randomly ready half of the time or low one cycle in eight. It compares every beat, ``tuser`` and ``tlast`` with the model, and checks each ``labels_done`` and event pulse against the beat it follows. A model of the sequencer issues a read in each cycle with ``final_ready`` high and delivers it 12 cycles later. The next tile begins 200 cycles after a tile's last label beat, sooner than the fit passes allow, so that ``final_ready`` and the tile number are exercised across a running trailer. The testbench prints, per tile, the stall cycles, the pass length, the label offset, the trailer length and the peak number of valid region table entries, and the runner prints beside each peak the live regions that a model of its own counts for the map (``region_bound.py``). The runner fails a tile with the output always ready that stalls longer than the bound of its label count (``stall_bound`` in the reference model), any tile whose table holds more than 32 entries after a group, and any tile whose peak is below the model's count. The testbench also fails where a merge port and a deposit port write the same entry for one group, since a merge port is only for a region that merged without a deposit. The maps include the cases of the earlier reviews, the checkerboard that reaches the stall bound and 32 live regions, a map of carried regions that reaches 32 live regions with the carry's region holding no slot at every group edge, and a checkerboard shifted by one pixel that takes entry 27 for a region of a group's first pair. It runs in Verilator and in the four-state simulator. The verification plan (Labeler unit testbench) gives the results.

Area
----

The labeler's area is measured by synthesizing it alone (``tools/synth_labeler.tcl``) at 6.666 ns and the slow corner, with the register enables turned into clock gates as in the block's flow and with the layout estimate of synthesis. ``scripts/labeler_structures.py`` splits the flat netlist by structure. A register counts for the structure that its name gives, and a logic cell is shared in equal parts among the structures whose registers, memory pins or outputs it reaches. The six macros are not counted. ``sdd_output`` is synthesized apart and takes 581 cells.

Release 1.1 kept a region's statistics in parts, one per run, so a run that ended while its region lived on left a part that had to be carried somewhere. Its arm table and orphan stage existed for that, and its region line held a 52-bit bundle for every run. Release 1.2 keeps each region whole in the region table and drops all three. Its plan, written before the RTL, estimated the engine at about 25,000 cells and 3,700 registers, the labeler at about 40,000 cells, and the stalls at release 1.1's. The frozen RTL gives 27,336 cells and 3,726 registers in the engine's structures below, 40,794 cells in the labeler and release 1.1's stalls.

=================================== ================ ================
Structure at four lanes             Release 1.1      Release 1.2
=================================== ================ ================
region line                         12,407 (1,952)   2,092 (224)
arm table                           15,005 (1,647)   \-
orphan stage, close stage           12,412 (665)     2,207 (257)
region table                        \-               11,315 (2,074)
engine stages one and two, carry    6,783 (1,118)    10,620 (1,107)
third stage's registered inputs     1,058 (64)       1,102 (64)
input FIFO                          4,697 (2,009)    2,780 (1,094)
label stage                         3,905 (848)      3,815 (848)
EQ queue                            2,631 (614)      2,538 (614)
trailer                             2,611 (986)      2,543 (986)
memory ports, tile state            1,103 (320)      1,055 (281)
output register                     720 (67)         721 (67)
total                               63,333 (10,290)  40,788 (7,616)
=================================== ================ ================

Cells, with registers in parentheses. The release 1.1 column is the RTL of commit 1cc5432, the release 1.2 column that of the freeze, commit 31d845d. The table's port registers, which write its bundles a cycle after the third stage, count with stages one and two, whose bundle reads they also feed.

Synthesis meets any clock that it can reach with a few hundredths of a nanosecond to spare, because it spends the rest on area, so a unit's margin is judged by synthesizing it at a shorter period. The region engine is therefore also synthesized alone at 4.666 ns. The eight-lane figures are estimates for a later derivative, from a copy of the RTL with ``LANES`` set to 8.

=============================================== ======================== ========================
Unit synthesis                                  Release 1.1              Release 1.2
=============================================== ======================== ========================
labeler, four lanes, 6.666 ns                   63,339 cells (10,290)    40,794 cells (7,616)
labeler, eight lanes, 6.666 ns                  110,342 cells (13,331)   78,107 cells (9,644)
region engine, four lanes, 4.666 ns             55,657 cells, met        33,402 cells, missed by
                                                                         0.51 ns
=============================================== ======================== ========================

The region engine's longest path at 4.666 ns runs from stage one's group number through the slot read and the table's read in stage two to an item's bundle, and the third stage's own paths through the regions and the area of their set of items to the table ports follow close behind. At eight lanes the labeler misses 6.666 ns by 0.93 ns, on the path from the third stage's run ends through the regions and their sums to the bundle that stage two takes for the next group, because five items need two squarings of their relation where three need one and each region sums nine parts. An eight-lane derivative would need that path pipelined. The layout of the block at four lanes is judged in the run record Release 1.2.

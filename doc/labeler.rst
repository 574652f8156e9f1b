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

Groups arrive in raster order, one a cycle at most, and only in the final pass. ``final_ready`` is high while the input FIFO (32 groups) has at least 29 free entries, so that 12 groups in flight from the tile store and 16 more issued after ``final_ready`` falls always fit. It is low from the arrival of a tile's last group until that tile's summary beat has been handed to ``sdd_output``, so that one tile's trailer never meets the next tile's labels.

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

Inside a group the sums are a segmented scan over the group's columns, and only the block that is still open at the group's right edge (the carry) passes state to the next group. The engine is pipelined in three stages. The first stage scans the group's current pixels, the second reads the upper entries from the line and scans them, and the third adds the carry, writes the group's entries and handles roots, merges and closes. Only the carry and the line are updated from one group to the next.

Roots and merges
~~~~~~~~~~~~~~~~

Each region is named by its root, the smallest provisional label in it. The roots in a block are those of its upper runs and the new labels of its current runs. Blocks of one group that share a root belong to one region as well, so the third stage joins them before taking the minimum. Every other root of the block loses to the minimum and is written to EQ as ``EQ[loser] = winner``, so a parent is always smaller than its child. The losers are renamed to the winner in every line entry in the same cycle. New labels need no EQ write, because a register bit per label marks the labels that have an EQ entry, so EQ is written only on merges (254 at most in a tile). A group gives at most ``LANES/2`` EQ writes, and they go through a queue of 32 that drains one write a cycle.

Closing and arm ends
~~~~~~~~~~~~~~~~~~~~

A block without current runs is a single upper run that ends the region there (an orphan). If the orphan's root has no other entry in the line, is not in the carry and is not held anywhere else, the region closes. Its record, with ``y_max`` the row above, goes through a queue of 8 into RS at the root's address, which drains one write a cycle. A group gives at most ``LANES/2`` closes.

If the region still has another run, the orphan only ends one of its arms, and its bundle must be added to the region elsewhere. The engine keeps one arm register for this. It takes the bundles of ended arms of one region, however many there are, and closes the region itself once no entry of that root is left. An ended arm of a second region, while the arm register is busy, goes to a list of 8 orphans that a one-cycle step adds to another entry of the same region while the rest of the engine waits. The step waits for the next group instead when the only other entry is the one the second stage has just read. Two orphans of one region in the same group go to the list as well.

The statistics
~~~~~~~~~~~~~~

A bundle is 53 bits: area (13), ``x_min``, ``x_max`` and ``y_min`` (6 each), the pit, bump and strong flags, and the peak as a 19-bit key. The key is ``|r|`` followed by the inverted sign, so that the larger key is the peak of the specification (the positive value wins a tie), and the peak is recovered from the key when the record is written. ``y_max`` is not carried, because a region closes in the row after its last pixels.

Stalls
------

The label stage takes one group a cycle unless one of these holds it:

- the EQ queue has no room for the group's merges,
- the RS queue has no room for the group's closes,
- an orphan waits for the list step (one cycle each),
- the second stage would read an entry that the third writes in the same cycle (one cycle, only where a run of 33 columns or more ends in a row's last group),
- output back-pressure.

A map never stalls the final pass when no region ends an arm while it stays open, and when, over every span of the pass, the merges outnumber the span's cycles by at most 32 and the closes by at most 8. Stripes and grooves of any width, maps whose regions merge and close at one a cycle or less, and full or empty tiles are all of this kind.

For the worst map that the merges alone can make within 255 labels, eight times three rows (32 single pixels at even columns, a solid row and a blank row, with 31 pixels in the last group of the last time), the 247 merges come in 24 rows, that is 192 cycles at eight lanes. The queue holds 32 of the 55 writes that exceed one a cycle, and each solid row adds its 31 writes in 8 cycles, so the pass stalls by about 40 cycles at eight lanes and not at all at four.

Closes can come faster still. A tile with 255 single pixels in a checkerboard of eight rows closes 255 regions in 72 cycles, and one RS write a cycle then stalls the pass by about 180 cycles. This is the worst case of closes, because every label closes at most once. Arm ends are not bounded by the label count. A region that forks into arms and loses one in every other row costs a list step for each arm end of a region other than the one in the arm register, and eight such regions side by side stall the pass by about 210 cycles.

The figures above come from a group-level model of the engine's schedule. The unit testbench measures the stalls of the RTL on these maps (see Verification).

Trailer
-------

After the tile's last group the engine runs one blank row through its stages, so that every entry of row 63 closes or ends an arm as above. When the EQ and RS queues are empty, the trailer starts.

Map phase. The labels 1 to 255 are walked in order, one every three cycles. A label with no EQ entry is a root, and one read of RS tells whether its region is strong. A strong root gets the next final label, any other root gets 0. A label with an EQ entry reads its parent ``p`` (smaller than itself), then ``EQ[p]``, which by then holds ``p``'s final label. Every label's final label is written back into its own EQ entry, and every eight labels form a map beat. Labels above the counter are never used and map to 0 without any access.

Record phase. The labels are walked again, one a cycle, reading their final labels from EQ. A label whose final label is one more than the last reported one is the root of the next region, and its record is read from RS. The summary beat follows the last record.

At eight lanes the trailer takes at most about 1,100 cycles from the last group: 48 for the blank row and the queues, 770 for the map phase and 260 for the record phase. The next tile's final pass starts at least three fit passes later, so the trailer never delays the next tile's first label beat while ``m_axis_tready`` stays high.

Memories
--------

The labeler alternates between the two EQ tables and the two RS sets from tile to tile. Because the trailer finishes before the next final pass begins, the second set is not needed for overlap by this design. It keeps each tile's tables apart when a trailer is held up by back-pressure.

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
``class_valid`` of a group to ``out_valid`` of its label beat    3       4
``in_valid`` to ``m_axis_tvalid`` through an empty slice         1       1
================================================================ ======= =======

Both units stop their clocks while they are idle. The labeler's clock runs while ``busy``, ``class_valid`` or ``tile_begin`` is high, and that of ``sdd_output`` while it holds a beat, sees ``in_valid`` or has a pulse to give.

Verification
------------

The unit testbench in ``tests/unit/labeler`` drives maps from the reference model into ``sdd_labeler`` and ``sdd_output`` and compares every beat with the model's. Its maps, the stalls it measures and its results are listed in its own run record.

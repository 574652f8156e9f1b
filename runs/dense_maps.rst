Dense maps
==========

The tile interval limit of 16384/LANES + 802 cycles has no exception for dense defect maps, so the testbench got a run, ``dense_maps``, that streams the worst maps of the labeler's stall table back to back. Its eight tiles are a realistic tile, then forking bands, 255 single pixels followed by a strong scratch, the worst merge map within 255 labels, combs, nested arches and a full tile, and a realistic tile last, because a tile's interval ends when the next tile starts. The source is always valid and the sink always ready. The height maps come from the class maps of the labeler's unit testbench, and the generator checks with the model that each tile classifies to its map (verification plan, Reference model and cases).

We ran it on the RTL as it stands at commit 3775d50, at four lanes and 6.896 ns, with the testbench of commit 167b718. It ran in Verilator under ``scripts/run_bench.sh``, in the four-state simulator, and in sign-off's bench check (``signoff run signoff/rubavu_sdd.toml --only bench`` and ``--only bench,goals``). All three give the same intervals. The run fails. It was run once more in Verilator on commit 3f86c56, whose region engine writes its masks through loops instead of variable-base part-selects, and gave the same interval for every tile.

Intervals
---------

The interval of a tile is measured as in the workload run, from its last accepted input beat to that of the next tile. The stall is the interval less the 4,665 cycles of the realistic tile, which is also the workload run's figure. The last column is the stall that the labeler's unit testbench measures for the same defect map at four lanes, as the labeler section lists it.

==== ================================ ======== ===== ==============
Tile Map                              Interval Stall Unit testbench
==== ================================ ======== ===== ==============
0    realistic tile                   4,665    0     \-
1    forking bands                    5,302    637   625
2    255 single pixels, then scratch  4,792    127   126
3    worst merge map                  4,673    8     6
4    combs                            4,686    21    20
5    nested arches                    4,667    2     0
6    full tile                        4,728    63    60
7    realistic tile                   \-       \-    \-
==== ================================ ======== ===== ==============

The forking bands keep one arm or the other at random in every fourth row, and the generator draws those choices from its own seed, so that map is not the unit testbench's tile. The other five have the same defect maps in both benches. The one to three cycles by which the interval exceeds the unit figure on those five were not traced.

The run prints ``FIGURE dense_tile_interval_cycles 5302``, 404 cycles over the limit of 4,898. Every label beat, map beat, region record and summary of the eight tiles equals the model's, and the offset is the same for every tile. From the run's log:

.. code-block:: text

   dense_maps: tile 1 (entry 1) interval 5302 cycles
   ERROR 276419.264 ns, core cycle 40084, dense_maps: tile 1 (entry 1): interval 5302 cycles exceeds the limit 4898
   FIGURE dense_tile_interval_cycles 5302
   dense_maps: 4452 output beats checked, 0 mismatched, 8 tiles completed, 8192 input beats accepted
   BENCH FAIL

Sign-off reads the run as failed and takes no figure from it, so its goal ``dense_map_interval_excess_cycles`` finds no ``bench_max_dense_tile_interval_cycles``. From the two sign-off runs:

.. code-block:: text

   FAIL  bench        13 of 14 items passed, 123 s
           fail run/test=dense_maps: BENCH FAIL, after: ERROR 276419.264 ns, core cycle 40084, dense_maps: tile 1 (entry 1): interval 5302 cycles exceeds the limit 4898
   error dense_map_interval_excess_cycles: this run measured no figure bench_max_dense_tile_interval_cycles

Both items are listed in ``signoff/pending`` with the figure of +404 cycles, and sign-off then reads the bench and this goal as open. The goals check also reports ``die_area_um2`` as unmeasured, because these runs build no layout.

A failing run also stops coverage and the mutant check, because both need every run of the bench to pass. ``--only coverage,mutants -j 4`` reports for each:

.. code-block:: text

   error run: with no mutant on, run test=dense_maps of rubavu_sdd_tb does not pass on the RTL as Yosys reads it: BENCH FAIL, after: ERROR 276419.264 ns, core cycle 40084, dense_maps: tile 1 (entry 1): interval 5302 cycles exceeds the limit 4898

So neither coverage nor mutants is measured while this run fails. Both are listed as open for that reason, and the rows go when the run passes. The netlist simulations of sign-off need every run to pass as well, and were not run here.

Cause
-----

Only the forking bands exceed the limit. The interval leaves 233 cycles for labeler stalls at four lanes, and the bands stall the final pass by 637. As the labeler section explains, the engine's single arm register takes the arm ends of one region at a time, and every arm end of another region costs a two-cycle orphan step with the stages held. A band that forks and loses an arm every few rows makes such arm ends in most rows, and their number is not bounded by the 255-label limit. The fix belongs in the labeler. The run stays as it is and will pass once the stall is bounded inside the margin.

Checks seen to fail
-------------------

In a scratch copy of the case files, the area of the first region record of the forking-band tile was raised by one. The same build then reported the mismatch as well as the interval:

.. code-block:: text

   ERROR 81590.024 ns, core cycle 11831, dense_maps: tile 1 (entry 1) output beat 544: expected tlast 0 tuser 1 data 001204ff802800d1, got tlast 0 tuser 1 data 001204ff802800d0
   dense_maps: tile 1 (entry 1) has 1 mismatched output beats

The interval check itself fails on the RTL, as shown above. The generator's three checks each stopped it in a scratch copy: the nested arches with the map's signs (``classes differ from the labeler's map``), the full tile with the cutoff of the other dense maps (``the fit must not fall back``), and the tile of 255 single pixels expected without overflow. No scratch copy is kept.

Bench time
----------

The bench keeps within the 40 s that sign-off allows for all runs together. Simulation time only, without the Verilator build:

============================================ ========== ==========
Measure                                      10 runs    11 runs
============================================ ========== ==========
``scripts/run_bench.sh``, all runs           2.5 s      3.1 s
``scripts/run_bench.sh``, ``dense_maps``     \-         0.4 s
sign-off's ``rtl_simulation_s``              1.48 s     1.55 s
============================================ ========== ==========

The 10-run figures are of commit 3775d50, the 11-run figures of the testbench of commit 167b718 on the RTL of 3775d50. The bench now has 11 of the 12 runs that sign-off allows.

After the arm table
-------------------

The labeler's arm table (RTL freeze at commit 1cc5432) takes every arm end without holding the stages, and the run gained the map that reaches the labeler section's stall bound of 127 cycles at four lanes, the checkerboard of eight rows (255 labels and one pixel with label 0, so its overflow flag is set). At commit f8c714a, ``make bench`` gives these intervals, and the run passes:

==== ============================================ ======== =====
Tile Map                                          Interval Stall
==== ============================================ ======== =====
0    realistic tile                               4,665    0
1    forking bands                                4,666    1
2    255 single pixels, then scratch              4,792    127
3    worst merge map                              4,665    0
4    combs                                        4,665    0
5    nested arches                                4,665    0
6    full tile                                    4,665    0
7    stall bound, checkerboard of eight rows      4,792    127
8    realistic tile                               \-       \-
==== ============================================ ======== =====

The run prints ``FIGURE dense_tile_interval_cycles 4792``, 106 cycles inside the limit of 4,898, and the pending rows of the first result were removed. The whole sign-off of the frozen RTL's layout (sign-off runs record) reads the same figure.

Not covered
-----------

The run was not made with back-pressure or input gaps, which lengthen intervals for reasons other than the map. The one cycle on the forking bands was not traced.

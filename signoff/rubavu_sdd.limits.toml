# Rubavu-SDD, the specification's limits for the block's one level.
kind = "block"
kit = "ihp-sg13g2"

# Planned size 105,000 cells; the ceiling is twice that, because synthesis
# settings alone move the count by half.
cells = 210000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Clocks. The first entry that matches binds, so each entry names its modes.
[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 20.0

[[timing.clock]]
name = ["axi_clk", "axi_clk_fwd"]
modes = ["func"]
period_ns = 13.792

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 6.896

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.2]

# Ports. Minimum delays of 0 hold every port to a full hold check.
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 2.7]
output_ns = [0.0, 2.7]

[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name = ["s_axil_*", "irq"]
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func", "shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

# Throughput and latency, from the bench's FIGURE lines. The bounds scale with
# the lane count as the specification states, and equal 2,850 and 2,350 cycles
# at eight lanes.
[[goal]]
figure = "bench_lanes"
min = 4
max = 8

[[goal]]
figure = "tile_interval_excess_cycles"
value = "bench_tile_interval_cycles - 16384 / bench_lanes - 802"
max = 0

[[goal]]
figure = "output_latency_excess_cycles"
value = "bench_max_output_latency_cycles - 12288 / bench_lanes - 814"
max = 0

[[goal]]
figure = "bench_max_solve_cycles"
max = 240

# The tile interval holds for every legal map, the densest defect maps
# included: the bench's dense-map run prints the longest interval of its tiles.
[[goal]]
figure = "dense_map_interval_excess_cycles"
value = "bench_max_dense_tile_interval_cycles - 16384 / bench_lanes - 802"
max = 0

# Outline: a 2:1 die, its core sized at 62% starting utilization for the
# netlist that it holds, which the project's utilization check measures. The
# netlist of commit 1cc5432 (2.602 mm2 of cells with scan flops, 1.338 mm2 of
# macros) gives a die of 3645.6 x 1814.4 um, 6.61 mm2, with the routing
# corridors. A smaller netlist gives a smaller die, and the die stays within
# 6.75 mm2, the bound of that outline.
[[goal]]
figure = "die_area_um2"
max = 6750000

# The 150 MHz database, raised from the routed 145 MHz one by timing ECO.
# The feed points are those of the 145 MHz layout, whose grid the ECO keeps.
include = ["signoff/rubavu_sdd.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
patience = 3

[vars]
base = "build/flow/results"
results = "build/flow/results_150"

# The ECO keeps the frozen netlist's function, so the synthesized netlist
# of the 145 MHz build is the reference.
[files]
synth = "$base/1_synth.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rubavu_sdd.sdc"]
vars = { MODE = "func", CORE_PERIOD = "6.666" }

[[mode]]
name = "shift"
sdc = ["constraints/rubavu_sdd.sdc"]
vars = { MODE = "shift", CORE_PERIOD = "6.666" }

# Macros, the power grid and the scan chains are compared by
# scripts/compare_frozen.py, which make signoff runs.
[frozen]
start = "$base/6_final.def"
keep = ["logic", "ports", "pins", "pin_order", "outline", "clock_tree"]

[[goal]]
figure = "period_ns"
max = 6.666

# At most 4% of the 145 MHz database's 161,964 instances, fill cells aside
# and the 2,736 spare cells in, may be added, resized or moved.
[[goal]]
figure = "eco_touched_cells"
value = "cells_added + cells_resized + cells_moved"
max = 6478

# The power check runs the workload at the period that func signs off.
[power]
workload = "test=workload +period_ns=6.666"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the layout flow after synthesis"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp", "s_axil_rresp"]
reason = "every AXI4-Lite response is OKAY (interface specification, Registers)"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]",
         "s_axil_awprot", "s_axil_arprot", "s_axil_wstrb[2]", "s_axil_wstrb[3]",
         "s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]"]
reason = "registers are word-aligned and every writable field lies in bits 15 to 0, so the address's low bits, the upper strobes and data bits 31 to 16 are not read; the protection inputs are ignored (interface specification, Registers)"

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "s_axil_aresetn"]
modes = ["func"]
reason = "both reset pins are asynchronous to the block and pass a two-flop synchronizer on their own clock"

[decks]
extra_rules = false

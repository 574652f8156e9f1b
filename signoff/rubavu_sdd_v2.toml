# Version 2 of the 145 MHz database: the metal-only ECO of make eco-v2 on
# the routed base. The design is the patched copy that make v2-source builds.
# The reference is the frozen synthesized netlist with the patch that make
# eco-v2 takes from the patched RTL's synthesis on the island kinds; our own
# equivalence proves it against the patched RTL.
include = ["signoff/rubavu_sdd.limits.toml", "signoff/power_sources.toml"]
design = "build/v2/design.json"
patience = 3

[vars]
base = "build/flow/results"
results = "build/flow/results_v2"

[files]
synth = "build/flow/v2/1_synth.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rubavu_sdd.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/rubavu_sdd.sdc"]
vars = { MODE = "shift" }

# A metal-only change: every cell of the base stays where it is, with the
# same master, and only wires and vias differ.
[frozen]
start = "$base/6_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]

[[goal]]
figure = "period_ns"
max = 6.896

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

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

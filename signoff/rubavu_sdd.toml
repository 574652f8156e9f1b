# The feed points are generated from the layout by scripts/power_sources.py.
include = ["signoff/rubavu_sdd.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
patience = 3

[vars]
results = "build/flow/results"

[files]
synth = "$results/1_synth.v"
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

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "s_axil_aresetn"]
modes = ["func"]
reason = "both reset pins are asynchronous to the block and pass a two-flop synchronizer on their own clock"

[decks]
extra_rules = false

[[mutants.keep]]
module = "sdd_labeler_engine"
reason = "the mutant bench reads this module differently from Verilator and the four-state simulator: with it swapped for that reading, the labeler's unit testbench loses every label-map entry, and the module was not yet cut down to the construct that causes it"

# Layout flow settings for rubavu_sdd

export PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))..)
export FLOW_SCRIPTS = $(PROJECT_ROOT)/flow
export FLOOR_DIR ?= $(PROJECT_ROOT)/build/flow/floorplan

export DESIGN_NAME = rubavu_sdd
export DESIGN_NICKNAME = rubavu_sdd
export PLATFORM = ihp-sg13g2

export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(shell sed -e 's|//.*||' -e 's|\#.*||' $(PROJECT_ROOT)/rtl/files.f 2>/dev/null))
export SDC_FILE = $(PROJECT_ROOT)/constraints/rubavu_sdd.sdc
# The constraints are read again after the clock tree, under a name that the flow keeps.
export SDD_SDC_FILE = $(SDC_FILE)

# SRAM macros
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist \
        RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
export CORNERS = slow fast

# Cells
# Scan flops come in by the scan swap alone, the clock gates by synthesis and the RTL.
export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 \
                        sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfbbp_1 \
                        sg13g2_ebufn_* sg13g2_einvn_*
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# Floorplan
# flow/floorplan.py sizes the core at 62% from the netlist. At the RTL
# freeze the core's width and height in um are pinned here, and a netlist
# that sizes a core more than FROZEN_CORE_SLACK away in either dimension
# then stops the floorplan. This netlist sizes 3388.8 x 1697.22 um, 0.11%
# wider and 0.22% taller, and keeps the frozen core.
export FROZEN_CORE = 3384.96 1693.44
export FROZEN_CORE_SLACK = 0.002
-include $(FLOOR_DIR)/floorplan.mk
export MAKE_TRACKS = $(FLOW_SCRIPTS)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/fastroute.tcl
export MACRO_PLACEMENT_TCL = $(FLOOR_DIR)/macros.tcl
export IO_CONSTRAINTS = $(FLOOR_DIR)/pins.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export CHANNEL_DENSITY = 50
# The floorplan's own keep-outs stand for the halos, so that the pin sides
# stay open for the capture flops.
export MACRO_PLACE_HALO = 0 0
export REMOVE_ABC_BUFFERS = 1

# Placement
export PLACE_DENSITY = 0.70
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/place_regions.tcl
export DONT_BUFFER_PORTS = 0
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/global_place_hook.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/place_repair.tcl
# The flow keeps its setup margin from the placement stage, so that stage's
# repair reads it under a name of its own.
export PLACE_SETUP_MARGIN = $(SETUP_SLACK_MARGIN)
export SCAN_CHAINS = 16

# Clock tree
# Liberty's fan-out limit of eight holds on clock nets too. The tree
# builder spends skew on timing unless a bound is given.
export CTS_ARGS = -sink_clustering_size 8 -sink_clustering_max_diameter 60 -max_skew 0.25 -max_sink_slew 0.25
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl
# Hold into the SRAMs needs margin at the slow corner. The setup margin is
# the step from 6.896 to 6.666 ns, so that the raise repairs only what
# routing adds. A larger one made repair give up, since it then reads the
# clock as out of reach.
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.23

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export SKIP_INCREMENTAL_REPAIR = 0

# Reports
export SKIP_REPORT_METRICS = 1

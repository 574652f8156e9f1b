# Synthesis by gatesyn, layout by laypnr in OpenROAD-flow-scripts

GATESYN ?= gatesyn
LAYPNR ?= $(shell command -v laypnr)
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT

THREADS ?= 8
# The netlist is built for the 150 MHz raise: synthesis reads the constraints
# at 6.666 ns, the period at which the placement gate and the raise are
# judged, while layout and sign-off time it at 6.896 ns. At medium effort
# synthesis estimated 6.666 ns missed by 0.71 ns; at high effort, met.
SYNTH_EFFORT ?= high
SYNTH_PERIOD ?= 6.666

PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist \
        RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
SC_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
MACRO_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
SYNTH_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(ROOT)/flow/config.mk \
       WORK_HOME=$(FLOW_DIR) RESULTS_DIR=$(RESULTS) LOG_DIR=$(FLOW_DIR)/logs \
       REPORTS_DIR=$(FLOW_DIR)/reports OBJECTS_DIR=$(FLOW_DIR)/objects \
       FLOOR_DIR=$(FLOOR) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS)

# Synthesis, with the netlist copied under the names that the flow and sign-off read
$(RESULTS)/1_2_yosys.v: $(STAMPS)/synth.sha | $(FLOW_DIR)
	mkdir -p $(RESULTS) $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	DESIGN_NAME=rubavu_sdd SYNTH_RESULTS=$(RESULTS) NUM_CORES=$(THREADS) \
	SYNTH_FILE_LIST=$(RTL_LIST) SDC_FILE=$(SDC) SYNTH_EFFORT=$(SYNTH_EFFORT) CORE_PERIOD=$(SYNTH_PERIOD) \
	TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) SYNTH_LIBS="$(SYNTH_LIBS)" MACRO_LEFS="$(MACRO_LEFS)" \
	$(GATESYN) tools/synth.tcl > $(FLOW_DIR)/logs/1_2_synth.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/logs/1_2_synth.log; exit 1; }
	cp $(SDC) $(RESULTS)/1_2_yosys.sdc
	cp $@ $(RESULTS)/1_synth.v

$(RESULTS)/1_synth.odb: $(RESULTS)/1_2_yosys.v
	$(ORFS) do-1_synth

# Layout stages
$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(FLOOR)/floorplan.mk $(STAMPS)/layout.sha
	$(ORFS) do-floorplan

$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb
	$(ORFS) do-place
	ODB_FILE=$@ DEF_FILE=$(RESULTS)/3_place.def $(LAYPNR) -exit $(FLOW_HOME)/scripts/write_def.tcl > $(FLOW_DIR)/logs/3_place_def.log 2>&1

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb
	$(ORFS) do-cts

# Global route alone, so that the channel mouths and the congestion map are
# judged before detailed routing
$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb
	$(ORFS) do-grt

# The flow's route ends in 5_3_fillcell.odb; the ECO of flow/eco_route.tcl
# takes it from there to 5_route.odb, which the final stage reads, with a
# pass in each mode because shift times the ports against core_clk.
$(RESULTS)/5_route.odb: $(RESULTS)/5_1_grt.odb flow/eco_route.tcl $(VIA_TCL)
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call route_eco,func,$(RESULTS)/5_3_fillcell.odb,$(RESULTS)/5_4_eco_func.odb)
	$(call route_eco,shift,$(RESULTS)/5_4_eco_func.odb,$@)

# One ECO pass in a mode: $(call route_eco,MODE,INPUT,OUTPUT)
define route_eco
	NUM_CORES=$(THREADS) SLOW_LIBS="$(SYNTH_LIBS)" \
	FAST_LIBS="$(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)" \
	ECO_INPUT=$(2) ECO_OUTPUT=$(3) ECO_SPEF=$(RESULTS)/5_4_eco_$(1).spef \
	ECO_DRC_REPORT=$(FLOW_DIR)/reports/5_4_eco_$(1)_drc.rpt \
	SDC_FILE=$(SDC) MODE=$(1) PLATFORM_DIR=$(PLATFORM_DIR) RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	FASTROUTE_TCL=$(ROOT)/flow/fastroute.tcl MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
	FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8" \
	$(LAYPNR) -exit flow/eco_route.tcl > $(FLOW_DIR)/logs/5_4_eco_$(1).log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/logs/5_4_eco_$(1).log; exit 1; }
	grep '^eco' $(FLOW_DIR)/logs/5_4_eco_$(1).log
endef

$(RESULTS)/6_final.gds: $(RESULTS)/5_route.odb
	$(ORFS) do-finish
	$(ORFS) do-gds

# DEF for sign-off and the floorplan check
$(RESULTS)/%.def: $(RESULTS)/%.odb
	ODB_FILE=$< DEF_FILE=$@ $(LAYPNR) -exit $(FLOW_HOME)/scripts/write_def.tcl > $(FLOW_DIR)/logs/$*_def.log 2>&1

# Pictures, by OpenROAD, which reads the layout's DEF
LAYOUT_IMAGE = QT_QPA_PLATFORM=offscreen TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) ADDITIONAL_LEFS="$(MACRO_LEFS)" \
               openroad -exit scripts/layout_image.tcl

# Timing of a saved stage by unit: make timing STAGE=3_place PERIOD=6.666
STAGE ?= 3_place
PERIOD ?= 6.896
TIMING_MODE ?= func
timing: $(RESULTS)/$(STAGE).odb
	SLOW_LIBS="$(SYNTH_LIBS)" \
	FAST_LIBS="$(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)" \
	TIMING_ODB=$< TIMING_SPEF=$(RESULTS)/$(STAGE).spef CLOCK_TREE_BUILT=$(if $(filter 3_% 2_%,$(STAGE)),0,1) SDC_FILE=$(SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
	CORE_PERIOD=$(PERIOD) MODE=$(TIMING_MODE) \
	$(LAYPNR) -exit scripts/timing_by_unit.tcl > $(FLOW_DIR)/reports/timing_$(STAGE)_$(TIMING_MODE)_$(PERIOD).txt 2>&1
	sed -n '/^parasitics/,/^Startpoint/p' $(FLOW_DIR)/reports/timing_$(STAGE)_$(TIMING_MODE)_$(PERIOD).txt

# Clock arrival and SRAM input hold after the tree: make clock-report STAGE=4_cts
CLOCK_REPORT = $(FLOW_DIR)/reports/clock_$(STAGE)$(CHECK_TAG).txt
clock-report: $(CHECK_RESULTS)/$(STAGE).odb
	mkdir -p $(FLOW_DIR)/reports
	SLOW_LIBS="$(SYNTH_LIBS)" \
	FAST_LIBS="$(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)" \
	TIMING_ODB=$< TIMING_SPEF=$(CHECK_RESULTS)/$(STAGE).spef SDC_FILE=$(SDC) PLATFORM_DIR=$(PLATFORM_DIR) CORE_PERIOD=$(PERIOD) MODE=func \
	$(LAYPNR) -exit scripts/clock_report.tcl > $(CLOCK_REPORT) 2>&1; \
	status=$$?; sed -n '/^parasitics/,$$p' $(CLOCK_REPORT); exit $$status

# Landing checks of the routed layout in both modes: make check-route
ROUTE_CHECK_ODB ?= $(CHECK_RESULTS)/5_route.odb
ROUTE_CHECK_DIR ?= $(FLOW_DIR)/route_check$(CHECK_TAG)
ROUTE_CHECK_LOGS ?= $(FLOW_DIR)/logs
ROUTE_CHECK_STAGE_LOGS ?= [2-5]_*.log
ROUTE_CHECK_PENDING ?= signoff/pending
ROUTE_CHECK_SDC ?= $(SDC)
# A database that was routed again only in part, as the ECO's is, gets the
# router's count of violations over the whole layout, in a session of
# detailed_route -check_only, in place of the count in the route's log.
ROUTE_CHECK_WHOLE_DRC ?= 0
ifeq ($(ROUTE_CHECK_WHOLE_DRC),1)
ROUTE_CHECK_ROUTE_LOG ?= $(ROUTE_CHECK_DIR)/drc_check.log
ROUTE_CHECK_DRC ?= $(ROUTE_CHECK_DIR)/drc_check.rpt
else
ROUTE_CHECK_ROUTE_LOG ?= $(ROUTE_CHECK_LOGS)/5_2_route.log
ROUTE_CHECK_DRC ?= $(FLOW_DIR)/reports/5_route_drc.rpt
endif
check-route: $(ROUTE_CHECK_ODB)
	rm -rf $(ROUTE_CHECK_DIR)
	mkdir -p $(ROUTE_CHECK_DIR)
	for mode in func shift; do \
	  SLOW_LIBS="$(SYNTH_LIBS)" \
	  FAST_LIBS="$(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)" \
	  ROUTE_ODB=$< ROUTE_SPEF=$(ROUTE_CHECK_DIR)/route.spef REPORT_DIR=$(ROUTE_CHECK_DIR) SDC_FILE=$(ROUTE_CHECK_SDC) \
	  PLATFORM_DIR=$(PLATFORM_DIR) RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules MODE=$$mode CORE_PERIOD=$(PERIOD) \
	  $(LAYPNR) -exit scripts/check_route.tcl > $(ROUTE_CHECK_DIR)/check_route_$$mode.log 2>&1; \
	  echo "check_route exit $$?" >> $(ROUTE_CHECK_DIR)/check_route_$$mode.log; \
	done
	status=0; \
	if [ "$(ROUTE_CHECK_WHOLE_DRC)" = 1 ]; then \
	  NUM_CORES=$(THREADS) ROUTE_ODB=$< DRC_REPORT=$(ROUTE_CHECK_DRC) \
	  $(LAYPNR) -exit tools/route_drc.tcl > $(ROUTE_CHECK_ROUTE_LOG) 2>&1 \
	    || { echo "FAIL  rule check session exit $$?, see $(ROUTE_CHECK_ROUTE_LOG)"; status=1; }; \
	fi; \
	python3 scripts/check_route.py --sessions $(ROUTE_CHECK_DIR) --logs $(ROUTE_CHECK_LOGS) --stage-logs '$(ROUTE_CHECK_STAGE_LOGS)' \
	  --route-log $(ROUTE_CHECK_ROUTE_LOG) --drc-report $(ROUTE_CHECK_DRC) \
	  --floorplan $(FLOOR)/floorplan.json --pending $(ROUTE_CHECK_PENDING) --key check_route$(CHECK_TAG) || status=1; \
	exit $$status

include tools/eqcheck.mk

# Timing ECO to 150 MHz
# Rounds of flow/eco_150.tcl on a copy of the routed 145 MHz database. Each
# round times shift and then func, and the func session repairs what lies
# under the margins, until a round finds nothing or ECO_ROUNDS have run.
# The margins are the widest gaps seen between the ECO's timing and
# sign-off's on the 145 MHz layout (runs/eco_rounds.rst).
ECO_PERIOD ?= 6.666
ECO_ROUNDS ?= 4
ECO_THREADS ?= 4
ECO_150_SETUP_MARGIN ?= 0.06
ECO_150_HOLD_MARGIN ?= 0.06
ECO_RC_SCALE ?= 0.12
ECO_ENV = NUM_CORES=$(ECO_THREADS) SLOW_LIBS="$(SYNTH_LIBS)" \
  FAST_LIBS="$(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)" \
  SDC_FILE=$(SDC) CORE_PERIOD=$(ECO_PERIOD) PLATFORM_DIR=$(PLATFORM_DIR) RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
  ECO_RC_SCALE=$(ECO_RC_SCALE) ECO_SETUP_MARGIN=$(ECO_150_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_150_HOLD_MARGIN) \
  ECO_DIR=$(ECO_DIR) FLOW_SCRIPTS=$(ROOT)/flow FASTROUTE_TCL=$(ROOT)/flow/fastroute.tcl \
  MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8"

# One session: $(call eco_session,MODE,STEP,ROUND,INPUT,OUTPUT)
eco_session = MODE=$(1) ECO_STEP=$(2) ECO_ROUND=$(3) ECO_INPUT=$(4) ECO_OUTPUT=$(5) $(ECO_ENV) \
  $(LAYPNR) -exit flow/eco_150.tcl > $(ECO_DIR)/round_$(3)_$(1)_$(2).log 2>&1 \
  || { tail -20 $(ECO_DIR)/round_$(3)_$(1)_$(2).log; exit 1; }; grep '^eco' $(ECO_DIR)/round_$(3)_$(1)_$(2).log

$(RESULTS_150)/5_route.odb: $(RESULTS)/6_final.gds $(ECO_TCL) $(VIA_TCL) $(SDC) flow/keep_port_buffers.tcl flow/fastroute.tcl tools/eco_rounds.py
	rm -rf $(ECO_DIR)
	mkdir -p $(ECO_DIR) $(RESULTS_150)
	cp $(RESULTS)/6_final.odb $(ECO_DIR)/round_0.odb
	round=0; \
	while :; do \
	  $(call eco_session,shift,report,$${round},$(ECO_DIR)/round_$${round}.odb,); \
	  if [ $$round -ge $(ECO_ROUNDS) ]; then \
	    $(call eco_session,func,report,$${round},$(ECO_DIR)/round_$${round}.odb,); \
	    break; \
	  fi; \
	  next=$$((round + 1)); \
	  $(call eco_session,func,repair,$${round},$(ECO_DIR)/round_$${round}.odb,$(ECO_DIR)/round_$${next}.odb); \
	  if [ ! -f $(ECO_DIR)/round_$$next.odb ]; then break; fi; \
	  round=$$next; \
	done; \
	python3 tools/eco_rounds.py --dir $(ECO_DIR) --out $(ECO_DIR)/rounds.rst || exit 1; \
	cp $(ECO_DIR)/round_$${round}_func.sdc $(RESULTS_150)/5_route.sdc; \
	cp $(ECO_DIR)/round_$${round}.odb $@

# Final stage and GDS of the 150 MHz database, beside the 145 MHz one
ORFS_150 = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
           DESIGN_CONFIG=$(ROOT)/flow/config.mk \
           WORK_HOME=$(FLOW_DIR) RESULTS_DIR=$(RESULTS_150) LOG_DIR=$(FLOW_DIR)/logs_150 \
           REPORTS_DIR=$(FLOW_DIR)/reports_150 OBJECTS_DIR=$(FLOW_DIR)/objects_150 \
           FLOOR_DIR=$(FLOOR) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(ECO_THREADS)
$(RESULTS_150)/6_final.gds: $(RESULTS_150)/5_route.odb
	$(ORFS_150) do-finish
	$(ORFS_150) do-gds

# Hand-off views: GDS, abstract, a timing model, SPEF and SDC of each corner
# and mode, and the netlist with and without supply pins, by laypnr in a
# session for each corner and one more for its model, so that no corner's
# delays and no port's driving cell leak into a model. OpenROAD reads them
# back.
VIEW_LIBS_slow = $(SYNTH_LIBS)
VIEW_LIBS_typ = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
VIEW_LIBS_fast = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
view_session = NUM_CORES=$(ECO_THREADS) VIEW_CORNER=$(3) VIEW_LIBS="$(VIEW_LIBS_$(3))" VIEW_ODB=$(4)/6_final.odb VIEW_DIR=$(VIEWS_DIR)/$(1) \
  MODE=$(2) VIEW_PART=$(6) CORE_PERIOD=$(5) SDC_FILE=$(SDC) PLATFORM_DIR=$(PLATFORM_DIR) RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
  $(LAYPNR) -exit flow/write_views.tcl > $(VIEWS_DIR)/$(1)/write_$(6)_$(2)_$(3).log 2>&1 || { tail -20 $(VIEWS_DIR)/$(1)/write_$(6)_$(2)_$(3).log; exit 1; }
view_readback = VIEW_CORNER=$(2) VIEW_LIBS="$(VIEW_LIBS_$(2))" VIEW_DIR=$(VIEWS_DIR)/$(1) \
  VIEW_LEFS="$(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)" \
  openroad -exit scripts/read_views.tcl > $(VIEWS_DIR)/$(1)/read_$(2).log 2>&1 || { tail -20 $(VIEWS_DIR)/$(1)/read_$(2).log; exit 1; }

# $(call views_rule,TAG,RESULTS,PERIOD)
define views_rule
$(VIEWS_DIR)/$(1)/readback.txt: $(2)/6_final.gds $(VIEWS_TCL) $(VIA_TCL) scripts/read_views.tcl $(SDC)
	rm -rf $(VIEWS_DIR)/$(1)
	mkdir -p $(VIEWS_DIR)/$(1)
	cp $(2)/6_final.gds $(VIEWS_DIR)/$(1)/rubavu_sdd.gds
	$(call view_session,$(1),func,slow,$(2),$(3),views)
	$(call view_session,$(1),func,slow,$(2),$(3),model)
	$(call view_session,$(1),func,typ,$(2),$(3),views)
	$(call view_session,$(1),func,typ,$(2),$(3),model)
	$(call view_session,$(1),func,fast,$(2),$(3),views)
	$(call view_session,$(1),func,fast,$(2),$(3),model)
	$(call view_session,$(1),shift,slow,$(2),$(3),views)
	$(call view_readback,$(1),slow)
	$(call view_readback,$(1),typ)
	$(call view_readback,$(1),fast)
	cat $(VIEWS_DIR)/$(1)/write_*_func_*.log $(VIEWS_DIR)/$(1)/read_*.log | grep -e '^views' -e '^readback' > $$@
	cat $$@
endef
$(eval $(call views_rule,145,$(RESULTS),6.896))
$(eval $(call views_rule,150,$(RESULTS_150),$(ECO_PERIOD)))

include tools/eco_v2.mk

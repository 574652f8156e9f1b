# Metal-only ECO of version 2 on the spare cells, by laypnr
# Each database's patch is mapped onto its free spares, timed before it is
# built, routed with every other net held, spliced into the start's DEF and
# read back, then finished and streamed by the flow like the others.

RESULTS_V2 := $(FLOW_DIR)/results_v2
RESULTS_150_V2 := $(FLOW_DIR)/results_150_v2
ECO_V2_PATCH_145 ?= $(FLOW_DIR)/v2/patch_145.json
ECO_V2_PATCH_150 ?= $(FLOW_DIR)/v2/patch_150.json
ECO_V2_THREADS ?= 4
# New wire longer than this, in um, gets spare repeaters: about 300 um,
# with 20 um for a cell's place inside its island.
ECO_V2_MAX_LENGTH ?= 320
# Islands stand about 180 um apart, so a hop between repeaters may span two.
ECO_V2_HOP_LENGTH ?= 400
DIVIDER_GATE = u_clock_divider.u_gate.u_icg
ECO_V2_SCRIPTS = scripts/spare_map.py scripts/eco_v2_hold.py scripts/splice_def.py scripts/compare_wiring.py \
  scripts/eco_v2_summary.py $(ECO_V2_TCL) $(VIA_TCL) flow/fastroute.tcl tools/wiring_check.tcl tools/route_drc.tcl
ECO_V2_ENV = NUM_CORES=$(ECO_V2_THREADS) SLOW_LIBS="$(SYNTH_LIBS)" \
  FAST_LIBS="$(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)" \
  SDC_FILE=$(SDC) PLATFORM_DIR=$(PLATFORM_DIR) RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules FASTROUTE_TCL=$(ROOT)/flow/fastroute.tcl \
  MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) MACRO_LEFS="$(MACRO_LEFS)"

# One session: $(call eco_v2_session,WORK,LOG,SCRIPT,VARIABLES)
eco_v2_session = $(4) $(ECO_V2_ENV) $(LAYPNR) -exit $(3) > $(1)/$(2).log 2>&1 \
  || { tail -20 $(1)/$(2).log; exit 1; }; grep -e '^eco' -e '^wiring' $(1)/$(2).log || true

# Timing of the touched endpoints:
# $(call eco_v2_timing,WORK,STAGE,ODB,MODE,PERIOD,JUDGE,PARASITICS,NETS,FLOPS)
# The shift mode's constraints set their own period of 20 ns.
eco_v2_timing = $(call eco_v2_session,$(1),$(2)_$(4)_$(5),flow/eco_v2_timing.tcl,$(10) MODE=$(4) CORE_PERIOD=$(5) \
  TIMING_JUDGE=$(6) TIMING_PARASITICS=$(7) TIMING_ODB=$(3) TIMING_SPEF=$(if $(filter estimate,$(7)),$(1)/start.spef,$(1)/$(2).spef) \
  ECO_NETS=$(strip $(8)) ECO_FLOPS=$(strip $(9)) TIMING_REPORT=$(1)/$(2)_$(4)_$(5).tsv)

# Final stage and GDS in a results folder of its own: $(call orfs_v2,RESULTS,TAG)
orfs_v2 = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(ROOT)/flow/config.mk \
  WORK_HOME=$(FLOW_DIR) RESULTS_DIR=$(1) LOG_DIR=$(FLOW_DIR)/logs_$(2) REPORTS_DIR=$(FLOW_DIR)/reports_$(2) \
  OBJECTS_DIR=$(FLOW_DIR)/objects_$(2) FLOOR_DIR=$(FLOOR) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(ECO_V2_THREADS)

# Mapping of the patch: $(call eco_v2_map,WORK,START,PATCH)
eco_v2_map = python3 scripts/spare_map.py --def $(2)/6_final.def --lef $(SC_LEF) $(foreach lef,$(MACRO_LEFS),--lef $(lef)) \
  --patch $(3) --start $(2)/6_final.v --divider-gate $(DIVIDER_GATE) --max-length $(ECO_V2_MAX_LENGTH) --hop-length $(ECO_V2_HOP_LENGTH) \
  --delays $(1)/delays.txt --critical $(1)/critical.txt --out $(1) > $(1)/map.log 2>&1 || { cat $(1)/map.log; exit 1; }; cat $(1)/map.log

# Before routing, rounds of mapping and timing give each end under the
# hold margin one more spare delay cell, where setup has room, and hand the
# nets of short setup paths back to the mapping, which repeats them first,
# until neither changes or ECO_V2_HOLD_ROUNDS have run; then the patch is
# timed and judged.
ECO_V2_HOLD_ROUNDS ?= 3

# $(call eco_v2_rule,TAG,START,RESULTS,PATCH,PERIOD,OTHER_PERIOD,JUDGE_OTHER,CRITICAL_MARGIN)
# The mapping takes the nets of setup paths within CRITICAL_MARGIN ns first.
# Routing with every other net held took up to 0.86 ns off a patch end, and
# 0.80 ns off u_regs.event_arrived[4] on the 145 MHz database (run record
# Reset and status faults), which uses 0.8 ns. The 150 MHz database uses
# 0.6 ns, about the same paths at its shorter period: with 0.8 ns so many
# nets came first that the islands beside u_regs ran out, and that flop
# ended at -0.087 ns after routing; with 0.6 ns it maps as the 145 MHz
# database does and ends at +0.336 ns.
define eco_v2_rule
$(3)/5_route.odb: $(2)/6_final.gds $(4) $(ECO_V2_SCRIPTS) $(SDC)
	rm -rf $(FLOW_DIR)/eco_$(1) $(3)
	mkdir -p $(FLOW_DIR)/eco_$(1) $(3)
	: > $(FLOW_DIR)/eco_$(1)/delays.txt
	: > $(FLOW_DIR)/eco_$(1)/critical.txt
	round=0; \
	while :; do \
	  $$(call eco_v2_map,$(FLOW_DIR)/eco_$(1),$(2),$(4)); \
	  $$(call eco_v2_session,$(FLOW_DIR)/eco_$(1),patch,flow/eco_v2_patch.tcl,ECO_INPUT=$(2)/6_final.odb \
	    ECO_EDITS=$(FLOW_DIR)/eco_$(1)/edits.txt ECO_EXPECTED=$(FLOW_DIR)/eco_$(1)/expected_pins.txt \
	    ECO_SPEF=$(FLOW_DIR)/eco_$(1)/start.spef ECO_OUTPUT=$(FLOW_DIR)/eco_$(1)/patched.odb); \
	  $$(call eco_v2_timing,$(FLOW_DIR)/eco_$(1),pre,$(FLOW_DIR)/eco_$(1)/patched.odb,func,$(5),0,estimate,$(FLOW_DIR)/eco_$(1)/changed_nets.txt,$(FLOW_DIR)/eco_$(1)/flops.txt,\
	    TIMING_CRITICAL=$(FLOW_DIR)/eco_$(1)/critical_round.txt TIMING_CRITICAL_MARGIN=$(8)); \
	  $$(call eco_v2_timing,$(FLOW_DIR)/eco_$(1),pre,$(FLOW_DIR)/eco_$(1)/patched.odb,shift,20,0,estimate,$(FLOW_DIR)/eco_$(1)/changed_nets.txt,$(FLOW_DIR)/eco_$(1)/flops.txt); \
	  if [ $$$$round -ge $(ECO_V2_HOLD_ROUNDS) ]; then break; fi; \
	  cp $(FLOW_DIR)/eco_$(1)/delays.txt $(FLOW_DIR)/eco_$(1)/delays_round_$$$$round.txt; \
	  python3 scripts/eco_v2_hold.py --timing $(FLOW_DIR)/eco_$(1)/pre_func_$(5).tsv $(FLOW_DIR)/eco_$(1)/pre_shift_20.tsv \
	    --delays $(FLOW_DIR)/eco_$(1)/delays.txt || exit 1; \
	  cp $(FLOW_DIR)/eco_$(1)/critical.txt $(FLOW_DIR)/eco_$(1)/critical_before.txt; \
	  sort -u $(FLOW_DIR)/eco_$(1)/critical_before.txt $(FLOW_DIR)/eco_$(1)/critical_round.txt > $(FLOW_DIR)/eco_$(1)/critical.txt; \
	  if cmp -s $(FLOW_DIR)/eco_$(1)/delays.txt $(FLOW_DIR)/eco_$(1)/delays_round_$$$$round.txt \
	    && cmp -s $(FLOW_DIR)/eco_$(1)/critical.txt $(FLOW_DIR)/eco_$(1)/critical_before.txt; then break; fi; \
	  round=$$$$((round + 1)); \
	done
	$$(call eco_v2_timing,$(FLOW_DIR)/eco_$(1),pre,$(FLOW_DIR)/eco_$(1)/patched.odb,func,$(5),1,estimate,\
	  $(FLOW_DIR)/eco_$(1)/changed_nets.txt,$(FLOW_DIR)/eco_$(1)/flops.txt)
	$$(call eco_v2_timing,$(FLOW_DIR)/eco_$(1),pre,$(FLOW_DIR)/eco_$(1)/patched.odb,func,$(6),$(7),estimate,\
	  $(FLOW_DIR)/eco_$(1)/changed_nets.txt,$(FLOW_DIR)/eco_$(1)/flops.txt)
	$$(call eco_v2_timing,$(FLOW_DIR)/eco_$(1),pre,$(FLOW_DIR)/eco_$(1)/patched.odb,shift,20,1,estimate,\
	  $(FLOW_DIR)/eco_$(1)/changed_nets.txt,$(FLOW_DIR)/eco_$(1)/flops.txt)
	$$(call eco_v2_session,$(FLOW_DIR)/eco_$(1),route,flow/eco_v2_route.tcl,ECO_DEF=$(FLOW_DIR)/eco_$(1)/patched.def \
	  ECO_NETS=$(FLOW_DIR)/eco_$(1)/changed_nets.txt ECO_PINS=$(FLOW_DIR)/eco_$(1)/new_pins.txt \
	  ECO_RELEASED=$(FLOW_DIR)/eco_$(1)/movable_nets.txt ECO_ROUTED_DEF=$(FLOW_DIR)/eco_$(1)/routed.def \
	  ECO_DRC_REPORT=$(FLOW_DIR)/eco_$(1)/route_drc.rpt ECO_CONGESTION_REPORT=$(FLOW_DIR)/eco_$(1)/congestion.rpt)
	cat $(FLOW_DIR)/eco_$(1)/changed_nets.txt $(FLOW_DIR)/eco_$(1)/movable_nets.txt > $(FLOW_DIR)/eco_$(1)/routed_nets.txt
	python3 scripts/splice_def.py --base $(FLOW_DIR)/eco_$(1)/patched.def --routed $(FLOW_DIR)/eco_$(1)/routed.def \
	  --nets $(FLOW_DIR)/eco_$(1)/routed_nets.txt --out $(FLOW_DIR)/eco_$(1)/spliced.def
	$$(call eco_v2_session,$(FLOW_DIR)/eco_$(1),readback,flow/eco_v2_readback.tcl,ECO_DEF=$(FLOW_DIR)/eco_$(1)/spliced.def \
	  ECO_NETS=$(FLOW_DIR)/eco_$(1)/routed_nets.txt ECO_LENGTHS=$(FLOW_DIR)/eco_$(1)/lengths.txt ECO_OUTPUT=$(FLOW_DIR)/eco_$(1)/spliced.odb)
	$$(call eco_v2_session,$(FLOW_DIR)/eco_$(1),wiring_check,tools/wiring_check.tcl,ROUTE_ODB=$(FLOW_DIR)/eco_$(1)/spliced.odb)
	$$(call eco_v2_session,$(FLOW_DIR)/eco_$(1),drc_check,tools/route_drc.tcl,ROUTE_ODB=$(FLOW_DIR)/eco_$(1)/spliced.odb \
	  DRC_REPORT=$(FLOW_DIR)/eco_$(1)/drc_check.rpt)
	test -f $(FLOW_DIR)/eco_$(1)/drc_check.rpt && test ! -s $(FLOW_DIR)/eco_$(1)/drc_check.rpt \
	  || { echo "FAIL  the router's rule check found violations, see $(FLOW_DIR)/eco_$(1)/drc_check.rpt"; exit 1; }
	cp $(2)/6_final.sdc $(3)/5_route.sdc
	cp $(FLOW_DIR)/eco_$(1)/spliced.odb $$@

# After routing, the neighbours that the router moved aside count as
# touched too, and their ends are also timed on the start for comparison.
$(3)/6_final.gds: $(3)/5_route.odb
	$$(call orfs_v2,$(3),$(1)) do-finish
	$$(call orfs_v2,$(3),$(1)) do-gds
	python3 scripts/compare_wiring.py --before $(2)/6_final.def --after $(3)/6_final.def \
	  --changed $(FLOW_DIR)/eco_$(1)/routed_nets.txt --report $(FLOW_DIR)/eco_$(1)/wiring_differences.txt \
	  > $(FLOW_DIR)/eco_$(1)/wiring.log 2>&1; status=$$$$?; cat $(FLOW_DIR)/eco_$(1)/wiring.log; exit $$$$status
	sed -n 's/^rerouted //p' $(FLOW_DIR)/eco_$(1)/wiring_differences.txt | sort -u - $(FLOW_DIR)/eco_$(1)/changed_nets.txt \
	  > $(FLOW_DIR)/eco_$(1)/timed_nets.txt
	$$(call eco_v2_timing,$(FLOW_DIR)/eco_$(1),post,$(3)/6_final.odb,func,$(5),1,extract,\
	  $(FLOW_DIR)/eco_$(1)/timed_nets.txt,$(FLOW_DIR)/eco_$(1)/flops.txt)
	$$(call eco_v2_timing,$(FLOW_DIR)/eco_$(1),post,$(3)/6_final.odb,func,$(6),$(7),extract,\
	  $(FLOW_DIR)/eco_$(1)/timed_nets.txt,$(FLOW_DIR)/eco_$(1)/flops.txt)
	$$(call eco_v2_timing,$(FLOW_DIR)/eco_$(1),post,$(3)/6_final.odb,shift,20,1,extract,\
	  $(FLOW_DIR)/eco_$(1)/timed_nets.txt,$(FLOW_DIR)/eco_$(1)/flops.txt)
	sed -n 's/^rerouted //p' $(FLOW_DIR)/eco_$(1)/wiring_differences.txt | grep -F -x -f $(FLOW_DIR)/eco_$(1)/movable_nets.txt \
	  > $(FLOW_DIR)/eco_$(1)/moved_nets.txt || true
	if [ -s $(FLOW_DIR)/eco_$(1)/moved_nets.txt ]; then \
	  $$(call eco_v2_timing,$(FLOW_DIR)/eco_$(1),base,$(2)/6_final.odb,func,$(5),0,extract,$(FLOW_DIR)/eco_$(1)/moved_nets.txt,/dev/null); \
	  $$(call eco_v2_timing,$(FLOW_DIR)/eco_$(1),base,$(2)/6_final.odb,func,$(6),0,extract,$(FLOW_DIR)/eco_$(1)/moved_nets.txt,/dev/null); \
	  $$(call eco_v2_timing,$(FLOW_DIR)/eco_$(1),base,$(2)/6_final.odb,shift,20,0,extract,$(FLOW_DIR)/eco_$(1)/moved_nets.txt,/dev/null); \
	fi
	python3 scripts/eco_v2_summary.py --work $(FLOW_DIR)/eco_$(1) --period $(5) --out $(FLOW_DIR)/eco_$(1)/summary.rst
endef

# The 150 MHz database is judged at 6.896 ns as well, the longer period;
# the 145 MHz one at 6.666 ns only for the record.
$(eval $(call eco_v2_rule,v2,$(RESULTS),$(RESULTS_V2),$(ECO_V2_PATCH_145),6.896,$(ECO_PERIOD),0,0.8))
$(eval $(call eco_v2_rule,150_v2,$(RESULTS_150),$(RESULTS_150_V2),$(ECO_V2_PATCH_150),$(ECO_PERIOD),6.896,1,0.6))

# Logic of the metal-only change
# The patched copy's RTL is synthesized by the flow's script with the logic
# kinds of the spare islands. Each database's patch is found against its own
# netlist, and the frozen synthesized netlist with the same patch is the
# version-2 netlist that sign-off's equivalence starts from.
V2_WORK := $(FLOW_DIR)/v2
V2_DIR := $(ROOT)/build/v2
ISLAND_CELLS = sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_and2_1 sg13g2_or2_1 sg13g2_xor2_1 \
               sg13g2_mux2_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_buf_2
ECO_V2_LIBERTY = $(foreach lib,$(SYNTH_LIBS),--liberty $(lib))
ECO_V2_LOGIC = scripts/eco_patch.py scripts/eco_points.py scripts/netlist_logic.py

$(V2_WORK)/island/1_2_yosys.v: $(V2_DIR)/design.json $(SDC) tools/synth.tcl
	rm -rf $(V2_WORK)/island
	mkdir -p $(V2_WORK)/island
	cd $(V2_DIR) && DESIGN_NAME=rubavu_sdd SYNTH_RESULTS=$(V2_WORK)/island NUM_CORES=$(THREADS) \
	SYNTH_FILE_LIST=rtl/files.f SDC_FILE=$(ROOT)/$(SDC) SYNTH_EFFORT=$(SYNTH_EFFORT) CORE_PERIOD=$(SYNTH_PERIOD) \
	TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) SYNTH_LIBS="$(SYNTH_LIBS)" MACRO_LEFS="$(MACRO_LEFS)" SYNTH_LOGIC_CELLS="$(ISLAND_CELLS)" \
	$(GATESYN) $(ROOT)/tools/synth.tcl > $(V2_WORK)/island/synth.log 2>&1 \
	  || { tail -20 $(V2_WORK)/island/synth.log; exit 1; }

# $(call eco_v2_patch,NAME,NETLIST)
define eco_v2_patch
$(V2_WORK)/patch_$(1).json: $(V2_WORK)/island/1_2_yosys.v $(2) $(ECO_V2_LOGIC)
	python3 scripts/eco_patch.py --frozen $(2) --new $(V2_WORK)/island/1_2_yosys.v $(ECO_V2_LIBERTY) \
	  --domain $(DIVIDER_GATE)=axi_clk --out $$@ --summary $(V2_WORK)/patch_$(1).txt > $(V2_WORK)/patch_$(1).log 2>&1 \
	  || { tail -20 $(V2_WORK)/patch_$(1).log; exit 1; }
	head -2 $(V2_WORK)/patch_$(1).txt
endef
$(eval $(call eco_v2_patch,145,$(RESULTS)/6_final.v))
$(eval $(call eco_v2_patch,150,$(RESULTS_150)/6_final.v))
$(eval $(call eco_v2_patch,synth,$(RESULTS)/1_synth.v))

$(RESULTS)/6_final.v $(RESULTS_150)/6_final.v: %/6_final.v: %/6_final.gds

$(V2_WORK)/1_synth.v: $(V2_WORK)/patch_synth.json $(RESULTS)/1_synth.v scripts/eco_apply.py scripts/eco_register_names.py
	python3 scripts/eco_apply.py $< $(RESULTS)/1_synth.v $(V2_WORK)/1_synth_patched.v $(ECO_V2_LIBERTY)
	python3 scripts/eco_register_names.py $(V2_WORK)/1_synth_patched.v $@ --patch $<
	rm $(V2_WORK)/1_synth_patched.v

$(V2_WORK)/rtl_files.f: $(V2_DIR)/design.json
	sed -e 's|^rtl/|build/v2/rtl/|' $(V2_DIR)/rtl/files.f > $@

# Equivalence of a version-2 database: make equivalence-v2 V2_TAG=v2|150_v2
V2_TAG ?= v2
V2_RESULTS = $(if $(filter v2,$(V2_TAG)),$(RESULTS_V2),$(RESULTS_150_V2))
V2_PATCH = $(V2_WORK)/patch_$(if $(filter v2,$(V2_TAG)),145,150).json
equivalence-v2: $(V2_WORK)/rtl_files.f $(V2_WORK)/1_synth.v $(V2_WORK)/island/1_2_yosys.v
	THREADS=$(THREADS) bash tools/eqcheck_v2.sh $(FLOW_DIR)/eqcheck_$(V2_TAG) $(V2_WORK)/rtl_files.f "$(SYNTH_LIBS)" \
	  $(V2_WORK)/island/1_2_yosys.v $(V2_WORK)/island/synth_stages $(V2_WORK)/1_synth.v \
	  $(V2_RESULTS)/6_final.v $(V2_PATCH)

# Hand-off views of both version-2 databases
$(eval $(call views_rule,145_v2,$(RESULTS_V2),6.896))
$(eval $(call views_rule,150_v2,$(RESULTS_150_V2),$(ECO_PERIOD)))

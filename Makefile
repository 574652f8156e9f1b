# Rubavu-SDD build

ROOT := $(abspath .)
# A recipe that fails after writing its target removes it, so that a
# result whose checks failed is never taken as up to date.
.DELETE_ON_ERROR:
PYTHON_EXE ?= python3
FLOW_DIR := $(ROOT)/build/flow
RESULTS := $(FLOW_DIR)/results
RESULTS_150 := $(FLOW_DIR)/results_150
ECO_DIR := $(FLOW_DIR)/eco_150
VIEWS_DIR := $(ROOT)/build/views
FLOOR := $(FLOW_DIR)/floorplan
STAMPS := $(FLOW_DIR)/stamps

RTL_LIST ?= rtl/files.f
RTL_FILES = $(shell sed -e 's|//.*||' -e 's|\#.*||' $(RTL_LIST) 2>/dev/null)
SDC = constraints/rubavu_sdd.sdc
# The ECO and view scripts work on the routed database and are no input of its layout.
# The via resistance is read from the route ECO on, so its script is a
# prerequisite of those rules rather than of the whole layout.
ECO_TCL = $(wildcard flow/eco_150*.tcl)
ECO_V2_TCL = $(wildcard flow/eco_v2_*.tcl)
VIEWS_TCL = flow/write_views.tcl
VIA_TCL = flow/via_resistance.tcl
FLOW_TCL = $(filter-out $(ECO_TCL) $(ECO_V2_TCL) $(VIEWS_TCL) $(VIA_TCL),$(wildcard flow/*.tcl))
SIGNOFF_CONFIG = signoff/rubavu_sdd.toml
SIGNOFF_150 = signoff/rubavu_sdd_150.toml
SIGNOFF_V2 = signoff/rubavu_sdd_v2.toml
SIGNOFF_150_V2 = signoff/rubavu_sdd_150_v2.toml

# Database of the own checks, the 145 MHz one unless a call names another.
# CHECK_TAG keeps each database's check folders apart.
CHECK_RESULTS ?= $(RESULTS)
CHECK_TAG ?=

.PHONY: FORCE all synth floorplan place cts grt route gds eco eco-v2 equivalence-v2 views early check-floorplan check-spares check-route equivalence equivalence-v2-link signoff signoff-150 signoff-v2 signoff-150-v2 compare-frozen own-checks netlist-checks power-sources bench mutant-tests v2-mutant-tests fault-tests v2-fault-tests lint clean-flow timing clock-report mouths image v2-source v2-lint v2-bench

all: gds eco

include tools/flow.mk

# build/ may be a link to a cache that is gone, or missing in a clean checkout.
$(FLOW_DIR):
	if [ -L build ] && [ ! -e build ]; then mkdir -p "$$(readlink build)"; fi
	mkdir -p $@

synth: $(RESULTS)/1_synth.odb

FORCE:

# Content stamps, rewritten only when the digest of their inputs changes, so
# that a checkout or a touch redoes nothing and an edit redoes its stage.
# Each make call writes its own draft, since several may run side by side.
SYNTH_INPUTS = $(RTL_LIST) $(RTL_FILES) $(SDC) tools/synth.tcl
LAYOUT_INPUTS = $(sort $(FLOW_TCL)) flow/config.mk flow/floorplan.py

$(STAMPS)/synth.sha: FORCE | $(FLOW_DIR)
	@mkdir -p $(STAMPS)
	@draft=$$(mktemp $@.XXXXXX); \
	sha256sum $(SYNTH_INPUTS) > $$draft; \
	echo "effort $(SYNTH_EFFORT) period $(SYNTH_PERIOD)" >> $$draft; \
	if cmp -s $$draft $@; then rm $$draft; else mv $$draft $@; fi

$(STAMPS)/layout.sha: FORCE | $(FLOW_DIR)
	@mkdir -p $(STAMPS)
	@draft=$$(mktemp $@.XXXXXX); \
	sha256sum $(LAYOUT_INPUTS) > $$draft; \
	if cmp -s $$draft $@; then rm $$draft; else mv $$draft $@; fi

$(FLOOR)/floorplan.mk: $(RESULTS)/1_2_yosys.v $(STAMPS)/layout.sha
	python3 flow/floorplan.py --netlist $< --config flow/config.mk --lef $(TECH_LEF) --lef $(SC_LEF) \
	  $(foreach lef,$(MACRO_LEFS),--lef $(lef)) --out $(FLOOR)

floorplan: $(RESULTS)/2_floorplan.odb

place: $(RESULTS)/3_place.def

cts: $(RESULTS)/4_cts.odb

grt: $(RESULTS)/5_1_grt.odb

route: $(RESULTS)/5_route.odb

gds: $(RESULTS)/6_final.gds

# The 150 MHz database, by timing ECO on a copy of the routed 145 MHz one
eco: $(RESULTS_150)/6_final.gds

# Version 2 of both databases, by metal-only ECO on their spare cells
eco-v2: $(RESULTS_V2)/6_final.gds $(RESULTS_150_V2)/6_final.gds

# Hand-off views of all four databases, each read back once
views: $(VIEWS_DIR)/145/readback.txt $(VIEWS_DIR)/150/readback.txt $(VIEWS_DIR)/145_v2/readback.txt $(VIEWS_DIR)/150_v2/readback.txt

early: $(RESULTS)/3_place.def
	signoff run $(SIGNOFF_CONFIG) --early $< --out $(FLOW_DIR)/early

check-floorplan: $(RESULTS)/3_place.def
	python3 scripts/check_floorplan.py --def $< --floorplan $(FLOOR)/floorplan.json --config flow/config.mk \
	  --lef $(TECH_LEF) --lef $(SC_LEF) $(foreach lef,$(MACRO_LEFS),--lef $(lef))

# Picture of a stage: make image STAGE=3_place IMAGE=runs/placed.png
IMAGE ?= $(FLOW_DIR)/reports/$(STAGE).png
# Cells are drawn only at a scale of about a pixel a micron, so the picture
# is rendered large and then scaled down.
image: $(RESULTS)/$(STAGE).def
	IMAGE_DEF=$< IMAGE_PNG=$(FLOW_DIR)/reports/$(STAGE)_full.png IMAGE_WIDTH=3000 IMAGE_SIGNALS=0 \
	  $(LAYOUT_IMAGE) > $(FLOW_DIR)/logs/image_$(STAGE).log 2>&1
	convert $(FLOW_DIR)/reports/$(STAGE)_full.png -resize 900x -colors 32 $(abspath $(IMAGE))

mouths: $(RESULTS)/5_1_grt.odb
	python3 scripts/channel_mouths.py --floorplan $(FLOOR)/floorplan.json \
	  --guides $(RESULTS)/route.guide --congestion $(FLOW_DIR)/reports/congestion.rpt \
	  --grt-log $(FLOW_DIR)/logs/5_1_grt.log

# Sign-off, then the checks of our own that it does not make.
# make -n still runs a recipe line that calls $(MAKE), so in a dry run these
# rules print the sign-off command instead of starting a whole run.
DRY_RUN := $(findstring n,$(firstword -$(MAKEFLAGS)))
SIGNOFF_RUN = $(if $(DRY_RUN),echo signoff run,signoff run)
# make signoff SIGNOFF_FLAGS=--record also writes runs/signoff.csv from both runs
SIGNOFF_FLAGS ?=
signoff: gds $(RESULTS)/6_final.def
	$(MAKE) power-sources
	$(SIGNOFF_RUN) $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(FLOW_DIR)/signoff; status=$$?; \
	python3 scripts/check_floorplan.py --def $(RESULTS)/6_final.def --floorplan $(FLOOR)/floorplan.json --config flow/config.mk \
	  --lef $(TECH_LEF) --lef $(SC_LEF) $(foreach lef,$(MACRO_LEFS),--lef $(lef)) || status=1; \
	$(PYTHON_EXE) scripts/check_topmetal2.py $(RESULTS)/6_final.gds || status=1; \
	$(MAKE) clock-report STAGE=6_final || status=1; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) check-route || status=1; \
	$(MAKE) mouths || status=1; \
	$(MAKE) equivalence || status=1; \
	$(MAKE) mutant-tests || status=1; \
	$(MAKE) v2-mutant-tests || status=1; \
	$(MAKE) signoff-150 || status=1; \
	$(MAKE) signoff-v2 || status=1; \
	$(MAKE) signoff-150-v2 || status=1; \
	exit $$status

# The 150 MHz configuration, what its frozen table leaves to us, and our
# own checks of that database at its period. Its placement and RTL are
# those of the 145 MHz build, so only the netlist's own checks run again.
CHECKS_150 = CHECK_RESULTS=$(RESULTS_150) CHECK_TAG=_150 PERIOD=$(ECO_PERIOD) \
  ROUTE_CHECK_LOGS=$(ECO_DIR) ROUTE_CHECK_STAGE_LOGS='round_*.log' ROUTE_CHECK_WHOLE_DRC=1
signoff-150: $(RESULTS_150)/6_final.gds
	$(SIGNOFF_RUN) $(SIGNOFF_150) $(SIGNOFF_FLAGS) --out $(FLOW_DIR)/signoff_150; status=$$?; \
	$(MAKE) compare-frozen || status=1; \
	$(PYTHON_EXE) scripts/check_topmetal2.py $(RESULTS_150)/6_final.gds || status=1; \
	$(MAKE) clock-report STAGE=6_final $(CHECKS_150) || status=1; \
	$(MAKE) netlist-checks $(CHECKS_150) || status=1; \
	$(MAKE) check-spares $(CHECKS_150) || status=1; \
	$(MAKE) check-route $(CHECKS_150) || status=1; \
	$(MAKE) equivalence $(CHECKS_150) || status=1; \
	exit $$status

# Version 2 of each database: its configuration, the frozen parts against
# the database it started from, and our own checks of the patched layout.
# The cells and their places are the start's, so the utilization is judged
# on the start's placement with the patched layout's spares.
# $(call signoff_v2,TAG,START,RESULTS,CONFIG,PERIOD)
define signoff_v2
	$(SIGNOFF_RUN) $(4) $(SIGNOFF_FLAGS) --out $(FLOW_DIR)/signoff_$(1); status=$$?; \
	python3 scripts/compare_frozen.py --start $(2)/6_final.def --final $(3)/6_final.def --patched \
	  $(foreach lef,$(MACRO_LEFS),--lef $(lef)) || status=1; \
	$(PYTHON_EXE) scripts/check_topmetal2.py $(3)/6_final.gds || status=1; \
	$(MAKE) clock-report STAGE=6_final $(call checks_v2,$(1),$(3),$(5)) || status=1; \
	$(MAKE) netlist-checks $(call checks_v2,$(1),$(3),$(5)) || status=1; \
	$(MAKE) check-spares $(call checks_v2,$(1),$(3),$(5)) || status=1; \
	$(MAKE) check-route $(call checks_v2,$(1),$(3),$(5)) || status=1; \
	$(MAKE) equivalence-v2 V2_TAG=$(1) V2_RESULTS=$(3) || status=1; \
	python3 scripts/reset_x_check.py --rtl build/v2/rtl/files.f --root build/v2 --out $(FLOW_DIR)/own_checks_$(1)/reset_x_rtl || status=1; \
	python3 scripts/check_utilization.py --def $(RESULTS)/3_place.def --synth $(RESULTS)/1_synth.v \
	  --spares $(3)/6_final.def --lef $(TECH_LEF) --lef $(SC_LEF) $(foreach lef,$(MACRO_LEFS),--lef $(lef)) || status=1; \
	exit $$status
endef
checks_v2 = CHECK_RESULTS=$(2) CHECK_TAG=_$(1) PERIOD=$(3) SPARES_USED=$(FLOW_DIR)/eco_$(1)/spares_used.txt \
  ROUTE_CHECK_LOGS=$(FLOW_DIR)/eco_$(1) ROUTE_CHECK_STAGE_LOGS='*.log' ROUTE_CHECK_WHOLE_DRC=1

# The reference netlist is the configurations' files.synth, which the ECO
# itself never writes.
signoff-v2: $(RESULTS_V2)/6_final.gds v2-source $(V2_WORK)/1_synth.v
	$(call signoff_v2,v2,$(RESULTS),$(RESULTS_V2),$(SIGNOFF_V2),6.896)

signoff-150-v2: $(RESULTS_150_V2)/6_final.gds v2-source $(V2_WORK)/1_synth.v
	$(call signoff_v2,150_v2,$(RESULTS_150),$(RESULTS_150_V2),$(SIGNOFF_150_V2),$(ECO_PERIOD))

# Version 2's reference against its island-kind netlist, registers paired by
# name. It ends UNDECIDED in u_reduce.group_terms from bit 80 (run record
# Release 1.3, Equivalence), so make signoff leaves it out.
equivalence-v2-link: $(V2_WORK)/1_synth.v $(V2_WORK)/island/1_2_yosys.v
	THREADS=$(ECO_V2_THREADS) bash scripts/prove_netlists.sh $(FLOW_DIR)/equivalence_v2_link \
	  $(V2_WORK)/1_synth.v $(V2_WORK)/island/1_2_yosys.v "$(SYNTH_LIBS)"

# Macro places, supply shapes and scan chain order of the two databases
compare-frozen: $(RESULTS)/6_final.def $(RESULTS_150)/6_final.gds
	python3 scripts/compare_frozen.py --start $(RESULTS)/6_final.def --final $(RESULTS_150)/6_final.def \
	  $(foreach lef,$(MACRO_LEFS),--lef $(lef))

# Feed points of the IR check where the chip's TopMetal2 straps cross our
# TopMetal1 stripes, at the strap pitch of the integration notes
power-sources:
	python3 scripts/power_sources.py --def $(RESULTS)/6_final.def --out signoff/power_sources.toml

# Own checks on the layout as built, without rebuilding it: make own-checks CHECK_RESULTS=DIR
OWN_CHECKS = $(FLOW_DIR)/own_checks$(CHECK_TAG)
own-checks:
	@status=0; \
	$(MAKE) --no-print-directory netlist-checks || status=1; \
	$(MAKE) --no-print-directory check-spares || status=1; \
	python3 scripts/reset_x_check.py --rtl $(RTL_LIST) --out $(OWN_CHECKS)/reset_x_rtl || status=1; \
	python3 scripts/check_utilization.py --def $(CHECK_RESULTS)/3_place.def --synth $(CHECK_RESULTS)/1_synth.v \
	  --spares $(CHECK_RESULTS)/6_final.def --lef $(TECH_LEF) --lef $(SC_LEF) $(foreach lef,$(MACRO_LEFS),--lef $(lef)) || status=1; \
	if grep -q -- '-clock_path' $(SDC); then \
	  echo "FAIL  $(SDC) limits clock-path slew, which no own check measures yet"; status=1; \
	else \
	  echo "clock-path slew: $(SDC) sets no clock transition limit, so none is measured"; \
	fi; \
	exit $$status

# Spare islands of the final layout. A database that a patch made names
# the spares it connected in SPARES_USED, one a line.
SPARES_USED ?=
check-spares:
	python3 scripts/check_spares.py --def $(CHECK_RESULTS)/6_final.def --floorplan $(FLOOR)/floorplan.json \
	  $(foreach lef,$(TECH_LEF) $(SC_LEF) $(MACRO_LEFS),--lef $(lef)) $(if $(SPARES_USED),--used-file $(SPARES_USED))

# Scan flush and four-state start of the final netlist
netlist-checks:
	@status=0; \
	python3 scripts/scan_flush.py --netlist $(CHECK_RESULTS)/6_final.v --out $(OWN_CHECKS)/scan_flush \
	  $(if $(SPARES_USED),--used-file $(SPARES_USED)) || status=1; \
	python3 scripts/reset_x_check.py --netlist $(CHECK_RESULTS)/6_final.v --out $(OWN_CHECKS)/reset_x_netlist || status=1; \
	exit $$status

bench:
	bash scripts/run_bench.sh

# Unit tests of the surviving mutants, each on its patched copy of the RTL
mutant-tests:
	bash scripts/mutant_tests.sh

# Port tests of the reset and status faults, each on its patched copy of the RTL
fault-tests:
	bash scripts/mutant_tests.sh --build build/fault_tests tests/faults/tests.txt

lint:
	bash scripts/lint.sh

# Version 2 as a patched copy of the sources in build/v2. The frozen files
# are never patched in place. scripts/patched_design.py writes the copy's
# design.json, whose paths begin with build/v2/.
V2_DIR := $(ROOT)/build/v2
V2_COPIED = rtl tb model tests doc
V2_PATCHES = $(sort $(wildcard eco/v2/*.patch))
V2_INPUTS = $(sort $(shell find $(V2_COPIED) -type f -not -path '*/__pycache__/*')) design.json \
  $(V2_PATCHES) scripts/patched_design.py

$(STAMPS)/v2_source.sha: FORCE | $(FLOW_DIR)
	@mkdir -p $(STAMPS)
	@draft=$$(mktemp $@.XXXXXX); \
	sha256sum $(V2_INPUTS) > $$draft; \
	if cmp -s $$draft $@; then rm $$draft; else mv $$draft $@; fi

v2-source: $(V2_DIR)/design.json

# Patches apply in name order and without fuzz, so a patch whose context
# has moved stops the build instead of landing in the wrong place.
$(V2_DIR)/design.json: $(STAMPS)/v2_source.sha
	rm -rf $(V2_DIR) $(V2_DIR).new
	mkdir -p $(V2_DIR).new
	cp -r $(V2_COPIED) design.json $(V2_DIR).new/
	@for patch in $(V2_PATCHES); do \
	  echo "applying $$patch"; \
	  if ! patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(V2_DIR).new -i $(ROOT)/$$patch; then \
	    echo "FAIL v2-source: $$patch does not apply to the copy"; exit 1; \
	  fi; \
	done
	python3 scripts/patched_design.py --copy $(V2_DIR).new --prefix build/v2
	mv $(V2_DIR).new $(V2_DIR)

v2-lint: v2-source
	SOURCE_DIR=build/v2 BUILD_DIR=$(ROOT)/build/v2_lint bash scripts/lint.sh

# make v2-bench BENCH_FLAGS='--only registers' or BENCH_FLAGS=--simulator
BENCH_FLAGS ?=
v2-bench: v2-source
	SOURCE_DIR=build/v2 BENCH_BUILD=build/v2_bench bash scripts/run_bench.sh $(BENCH_FLAGS)

# The survivors' unit tests on the version-2 RTL, with the same table and patches
v2-mutant-tests: v2-source
	bash scripts/mutant_tests.sh --rtl build/v2/rtl --build build/v2_mutant_tests

# The same fault tests on the version-2 RTL
v2-fault-tests: v2-source
	bash scripts/mutant_tests.sh --rtl build/v2/rtl --build build/v2_fault_tests tests/faults/tests.txt

clean-flow:
	rm -rf $(FLOW_DIR)

# Equivalence of the routed netlist with the RTL, by eqcheck

EQCHECK_DIR = $(FLOW_DIR)/eqcheck$(CHECK_TAG)
EQCHECK_BUDGET_S ?= 1800
export EQCHECK_BUDGET_S

# The route stage writes no netlist, so it is written from its database,
# for the 145 MHz results and the 150 MHz ones alike.
$(FLOW_DIR)/%/5_route.v: $(FLOW_DIR)/%/5_route.odb
	ODB_FILE=$< VERILOG_FILE=$@ $(LAYPNR) -exit scripts/write_netlist.tcl > $(@D)/5_route_netlist.log 2>&1

# A direct proof of the routed netlist against the RTL was still undecided
# after 30 minutes, so the RTL is proved against the synthesized netlist
# with synthesis's stages as hints, and that netlist against the routed one
# register by register.
# The ECO keeps the frozen netlist's function, so the 150 MHz netlist
# (CHECK_RESULTS) is proved against the same synthesized netlist.
equivalence: $(CHECK_RESULTS)/5_route.v $(RESULTS)/1_synth.v
	THREADS=$(THREADS) bash tools/eqcheck.sh $(EQCHECK_DIR) $(RESULTS)/1_synth.v $(CHECK_RESULTS)/5_route.v \
	  $(RESULTS)/synth_stages $(RTL_LIST) "$(SYNTH_LIBS)"

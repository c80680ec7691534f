# ============================================================================
# handoff.mk : laypnr runs that write the hand-off views
# ============================================================================

HANDOFF_DIR      = build/handoff
HANDOFF_THREADS  = 3
HANDOFF_CORNERS  = slow typical fast
ROUTED_FILES     = $(addprefix $(RESULTS)/6_final.,odb def gds spef sdc) $(RESULTS)/scan_chains.txt

HANDOFF_RUN      = FLOW_HOME=$(FLOW_HOME) ROUTED=$(RESULTS)/6_final HANDOFF_DIR=$(HANDOFF_DIR) \
                   $(LAYPNR) -no_splash -threads $(HANDOFF_THREADS) -exit flow/handoff.tcl
# The hand-off check reads the routed DEF and each view back in laypnr's
# timer. OpenSTA leaves the registers behind a clock gate whose enable or
# test enable is held at 1 untimed, which in shift and bist modes took 520
# ports off the comparison.
HANDOFF_TIMER    = $(LAYPNR) -no_splash -threads $(HANDOFF_THREADS) -exit
# The mode constraints are found by wildcard, since the mode list is set
# only after this include, too late for a rule's prerequisites.
HANDOFF_SDC      = $(wildcard constraints/cps_interp_*.sdc)

# ----------------------------------------------------------------------------
# Abstract, netlist and pin order
# ----------------------------------------------------------------------------
$(addprefix $(HANDOFF_DIR)/cps_interp,.lef .v _pins.txt) &: $(HANDOFF_DIR)/routed.sha flow/handoff.tcl
	HANDOFF_VIEW=abstract $(HANDOFF_RUN) > $(HANDOFF_DIR)/abstract.log 2>&1 || { tail -20 $(HANDOFF_DIR)/abstract.log; false; }
	@grep -E '^\[(WARNING|ERROR)' $(HANDOFF_DIR)/abstract.log | sort | uniq -c | sort -rn | head -5 || true

# ----------------------------------------------------------------------------
# Timing views, one laypnr session a mode and corner
# ----------------------------------------------------------------------------
$(HANDOFF_DIR)/cps_interp_%.lib: $(HANDOFF_DIR)/routed.sha flow/handoff.tcl $(HANDOFF_SDC)
	HANDOFF_VIEW=timing MODE=$(call view_mode,$*) CORNER=$(call view_corner,$*) $(HANDOFF_RUN) > $(HANDOFF_DIR)/timing_$*.log 2>&1 || { tail -20 $(HANDOFF_DIR)/timing_$*.log; false; }
	@grep -A2 '^Endpoint' $(HANDOFF_DIR)/timing_$*.log | tail -1

# ----------------------------------------------------------------------------
# Constraints, one laypnr session a mode
# ----------------------------------------------------------------------------
handoff_constraints = HANDOFF_VIEW=constraints MODE=$(1) $(HANDOFF_RUN) > $(HANDOFF_DIR)/constraints_$(1).log 2>&1 || \
                      { tail -20 $(HANDOFF_DIR)/constraints_$(1).log; false; }

$(HANDOFF_DIR)/cps_interp.sdc: $(HANDOFF_DIR)/routed.sha flow/handoff.tcl $(HANDOFF_SDC)
	$(call handoff_constraints,func)

$(HANDOFF_DIR)/cps_interp_%.sdc: $(HANDOFF_DIR)/routed.sha flow/handoff.tcl $(HANDOFF_SDC)
	$(call handoff_constraints,$*)

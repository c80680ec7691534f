# ============================================================================
# handoff.mk : laypnr runs that write the hand-off views
# ============================================================================

HANDOFF_DIR      = build/handoff
HANDOFF_THREADS  = 3
HANDOFF_CORNERS  = slow typical fast
ROUTED_FILES     = $(addprefix $(RESULTS)/6_final.,odb def gds spef sdc) $(RESULTS)/scan_chains.txt
# A speed grade brings its own constraints folder, and the func and bist
# period is read from its func constraints.
HANDOFF_CONSTRAINTS    = constraints
sdc_period             = $(shell sed -n 's/^set period  *//p' $(1)/cps_interp_func.sdc)
HANDOFF_PERIOD         = $(call sdc_period,$(HANDOFF_CONSTRAINTS))
HANDOFF_PIN_REFERENCE  =

HANDOFF_RUN      = FLOW_HOME=$(FLOW_HOME) ROUTED=$(RESULTS)/6_final HANDOFF_DIR=$(HANDOFF_DIR) \
                   CONSTRAINTS_DIR=$(HANDOFF_CONSTRAINTS) \
                   $(LAYPNR) -no_splash -threads $(HANDOFF_THREADS) -exit flow/handoff.tcl
# The hand-off check reads the routed DEF and each view back in laypnr's
# timer. OpenSTA leaves the registers behind a clock gate whose enable or
# test enable is held at 1 untimed, which in shift and bist modes took 520
# ports off the comparison.
HANDOFF_TIMER    = $(LAYPNR) -no_splash -threads $(HANDOFF_THREADS) -exit
# The mode constraints are found by wildcard, since the mode list is set
# only after this include, too late for a rule's prerequisites.
HANDOFF_SDC      = $(sort $(wildcard constraints/cps_interp_*.sdc $(HANDOFF_CONSTRAINTS)/cps_interp_*.sdc))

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

# ----------------------------------------------------------------------------
# Window of bist_done in laypnr's timer and in OpenROAD's
# ----------------------------------------------------------------------------
# The routed session of the hand-off check runs in func mode at SS once in
# each timer, and bist_done's late and early clock to output are set side
# by side. A session that fails, or a figure missing or untimed, fails the
# target.
BIST_WINDOW_DIR    ?= build/bist_done_window
BIST_WINDOW_RUN     = SESSION=routed MODE=func CORNER=slow DEF_FILE=$(RESULTS)/6_final.def \
                      SPEF_FILE=$(RESULTS)/6_final.spef $(HANDOFF_SESSION)
OPENROAD_TIMER      = openroad -no_splash -threads $(HANDOFF_THREADS) -exit

# $(1) is the figures of laypnr's timer, $(2) OpenROAD's, $(3) the table.
define bist_window_table
	awk -v first=$(1) -v second=$(2) \
	    'FNR == 1 { files++ } $$1 == "bist_done" { late[FILENAME] = $$3; early[FILENAME] = $$4 } \
	     END { number = "^-?[0-9]+([.][0-9]+)?$$"; \
	           split(first " " second, names, " "); \
	           for (i = 1; i <= 2; i++) { \
	               latest = (names[i] in late) ? late[names[i]] : "missing"; earliest = (names[i] in early) ? early[names[i]] : "missing"; \
	               if (latest !~ number || earliest !~ number) { \
	                   printf "bist-done-window: %s gives bist_done late %s, early %s\n", names[i], latest, earliest > "/dev/stderr"; \
	                   bad = 1 } } \
	           if (files != 2 || bad) exit 1; \
	           printf "%-22s %10s %10s\n", "bist_done, func at SS", "late_ps", "early_ps"; \
	           printf "%-22s %10.2f %10.2f\n", "laypnr", late[first], early[first]; \
	           printf "%-22s %10.2f %10.2f\n", "OpenROAD", late[second], early[second]; \
	           printf "%-22s %+10.2f %+10.2f\n", "OpenROAD less laypnr", late[second] - late[first], early[second] - early[first] }' \
	    $(1) $(2) > $(3)
endef

.PHONY: bist-done-window
bist-done-window:
	rm -rf $(BIST_WINDOW_DIR) && mkdir -p $(BIST_WINDOW_DIR)
	test -s $(RESULTS)/6_final.def -a -s $(RESULTS)/6_final.spef
	FIGURES_FILE=$(BIST_WINDOW_DIR)/laypnr.tsv $(BIST_WINDOW_RUN) $(HANDOFF_TIMER) checks/handoff_timing.tcl \
	    > $(BIST_WINDOW_DIR)/laypnr.log 2>&1 || { tail -20 $(BIST_WINDOW_DIR)/laypnr.log; false; }
	FIGURES_FILE=$(BIST_WINDOW_DIR)/openroad.tsv $(BIST_WINDOW_RUN) $(OPENROAD_TIMER) checks/handoff_timing.tcl \
	    > $(BIST_WINDOW_DIR)/openroad.log 2>&1 || { tail -20 $(BIST_WINDOW_DIR)/openroad.log; false; }
	$(call bist_window_table,$(BIST_WINDOW_DIR)/laypnr.tsv,$(BIST_WINDOW_DIR)/openroad.tsv,$(BIST_WINDOW_DIR)/window.txt)
	@echo "$(RESULTS)/6_final.def, func and bist period $(HANDOFF_PERIOD) ps"
	@cat $(BIST_WINDOW_DIR)/window.txt

# The table must fail on figures where bist_done reads untimed in one timer
# and is missing in the other.
BIST_WINDOW_BAD     = $(BIST_WINDOW_DIR)_bad

.PHONY: bist-done-window-bad
bist-done-window-bad:
	rm -rf $(BIST_WINDOW_BAD) && mkdir -p $(BIST_WINDOW_BAD)
	printf '%s\n' '# port direction late_ps early_ps (routed, slow)' 'bist_done OUTPUT untimed 358.20' \
	    'quad_valid OUTPUT 400.00 300.00' > $(BIST_WINDOW_BAD)/laypnr.tsv
	printf '%s\n' '# port direction late_ps early_ps (routed, slow)' 'quad_valid OUTPUT 400.00 300.00' \
	    > $(BIST_WINDOW_BAD)/openroad.tsv
	! { $(call bist_window_table,$(BIST_WINDOW_BAD)/laypnr.tsv,$(BIST_WINDOW_BAD)/openroad.tsv,$(BIST_WINDOW_BAD)/window.txt); } \
	    > $(BIST_WINDOW_BAD)/check.log 2>&1
	cat $(BIST_WINDOW_BAD)/check.log
	grep -q 'laypnr.tsv gives bist_done late untimed, early 358.20' $(BIST_WINDOW_BAD)/check.log
	grep -q 'openroad.tsv gives bist_done late missing, early missing' $(BIST_WINDOW_BAD)/check.log
	@echo "bist-done-window-bad: the untimed and missing figures failed as expected"

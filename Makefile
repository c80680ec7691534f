# ============================================================================
# Makefile : cps_interp flow, checks and early sign-off
# ============================================================================

SHELL := /bin/bash

.DEFAULT_GOAL := all

include $(sort $(wildcard tools/*.mk))

MAX_ROUTING_LAYER := $(shell sed -n 's/^export MAX_ROUTING_LAYER *= *//p' flow/config.mk)
CHECK_FLOORPLAN    = FLOW_HOME=$(FLOW_HOME) MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) \
                     openroad -no_splash -exit flow/check_floorplan.tcl

# ----------------------------------------------------------------------------
# Placed design against the floorplan and scan targets
# ----------------------------------------------------------------------------
.PHONY: check-floorplan
check-floorplan: $(PLACED_DEF)
	DEF_FILE=$(PLACED_DEF) $(CHECK_FLOORPLAN) 2>&1 | tee $(FLOW_DIR)/check_floorplan.log | grep -E '^(PASS|FAIL|check_floorplan)'; \
	    test $${PIPESTATUS[0]} -eq 0

# A copy of the placed DEF with one coefficient macro turned to face its
# neighbour's back and one tile pin moved to the north edge. The check must
# fail on exactly these two items.
BAD_DEF = $(FLOW_DIR)/cps_interp_bad.def

.PHONY: check-floorplan-bad
check-floorplan-bad: $(PLACED_DEF)
	sed -E -e '/^ *- u_coeff1[.]u_macro /s/\) N ;/) FN ;/' \
	       -e '/^ *- tile_data\[5\] /,/;/s/(PLACED|FIXED) \( [0-9-]+ [0-9-]+ \)/\1 ( 100000 184938 )/' \
	       $(PLACED_DEF) > $(BAD_DEF)
	DEF_FILE=$(BAD_DEF) $(CHECK_FLOORPLAN) > $(FLOW_DIR)/check_floorplan_bad.log 2>&1; \
	    status=$$?; grep -E '^(PASS|FAIL|check_floorplan)' $(FLOW_DIR)/check_floorplan_bad.log; \
	    test $$status -ne 0 && test "$$(grep -c '^FAIL' $(FLOW_DIR)/check_floorplan_bad.log)" -eq 2 && \
	    grep -q '^FAIL macro_facing' $(FLOW_DIR)/check_floorplan_bad.log && \
	    grep -q '^FAIL pin_edges' $(FLOW_DIR)/check_floorplan_bad.log
	@echo "check-floorplan-bad: the spoiled copy failed as expected"

# ----------------------------------------------------------------------------
# Early sign-off of constraints and taps on the placed design
# ----------------------------------------------------------------------------
.PHONY: early
early: $(PLACED_DEF)
	signoff run -j $(THREADS) signoff/cps_interp.toml --early $(PLACED_DEF)

# ----------------------------------------------------------------------------
# Lane comparison
# ----------------------------------------------------------------------------
.PHONY: lanes
lanes:
	$(MAKE) place LANES=2
	$(MAKE) place LANES=1

# ----------------------------------------------------------------------------
# CI and everything
# ----------------------------------------------------------------------------
.PHONY: ci-flow
ci-flow:
	$(MAKE) place
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-bad
	$(MAKE) check-flow-guards
	$(MAKE) equivalence
	$(MAKE) early

.PHONY: all
all: test lanes

# ----------------------------------------------------------------------------
# Model, bench and mutants
# ----------------------------------------------------------------------------
.PHONY: model-check
model-check:
	python3 -m pytest model -q
	python3 model/check_accuracy.py

# The bench, its mutants and the lock, judged by the sign-off command in a
# folder of their own so that a later run does not empty it.
.PHONY: bench-check
bench-check:
	signoff run -j $(THREADS) signoff/cps_interp.toml --only lock,design,bench,coverage,mutants --out build/signoff_bench

# ----------------------------------------------------------------------------
# The test command of the README, which CI runs
# ----------------------------------------------------------------------------
.PHONY: test
test: model-check bench-check ci-flow

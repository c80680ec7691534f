# ============================================================================
# handoff.mk : hand-off views of the 1.2 GHz grade
# ============================================================================

# The grade's package is written and checked by the 1.0 rules, in a folder
# of its own, with the grade's constraints and their period. Its bench log
# comes from release 1.1's sources, whose function the grade carries, run
# at the grade's period.
FAST_HANDOFF_DIR    ?= build/handoff_fast
FAST_CHECK_DIR      ?= build/checks_fast_handoff
FAST_CONSTRAINTS     = constraints/fast
FAST_PERIOD          = $(call sdc_period,$(FAST_CONSTRAINTS))
# The grade keeps the pins of release 1.0, whose order is taken from that
# release's routed DEF rather than from a package written from it.
FAST_PIN_REFERENCE  ?= build/flow/results/asap7/cps_interp/base/6_final.def
FAST_HANDOFF         = $(MAKE) --no-print-directory RESULTS=$(FAST_RESULTS) HANDOFF_DIR=$(FAST_HANDOFF_DIR) \
                       CHECK_DIR=$(FAST_CHECK_DIR) CHECK_RTL="$(ECO_CHECK_RTL)" HANDOFF_CONSTRAINTS=$(FAST_CONSTRAINTS) \
                       BENCH_PERIOD_NS=$(shell awk 'BEGIN { print $(FAST_PERIOD) / 1000 }')

.PHONY: fast-handoff
fast-handoff:
	$(FAST_HANDOFF) handoff

.PHONY: fast-handoff-check
fast-handoff-check:
	test -n "$(ECO_CHECK_RTL)" || { echo "fast-handoff-check: make eco-src first, for release 1.1's sources"; false; }
	test -s $(FAST_PIN_REFERENCE) || { echo "fast-handoff-check: $(FAST_PIN_REFERENCE) is missing"; false; }
	$(FAST_HANDOFF) handoff-check HANDOFF_PIN_REFERENCE=$(FAST_PIN_REFERENCE)

# A copy of the reference DEF with tile_data[5] moved by 24 nm along the
# west edge must fail the pin order item on that pin alone, while the
# package's own pin order still passes.
FAST_HANDOFF_BAD     = $(FAST_HANDOFF_DIR)/check_bad_pins
FAST_BAD_REFERENCE   = $(FAST_HANDOFF_BAD)/reference.def

.PHONY: fast-handoff-check-bad
fast-handoff-check-bad: fast-handoff
	rm -rf $(FAST_HANDOFF_BAD) && mkdir -p $(FAST_HANDOFF_BAD)
	awk '/^ *- tile_data\[5\] / { pin = 1 } \
	     pin && match($$0, /(PLACED|FIXED) \( -?[0-9]+ -?[0-9]+ \)/) { split(substr($$0, RSTART, RLENGTH), word, " "); \
	         $$0 = substr($$0, 1, RSTART - 1) word[1] " ( " word[3] " " word[4] + 24 " )" substr($$0, RSTART + RLENGTH) } \
	     { print } / ;$$/ { pin = 0 }' $(FAST_PIN_REFERENCE) \
	    > $(FAST_BAD_REFERENCE)
	test "$$(diff $(FAST_PIN_REFERENCE) $(FAST_BAD_REFERENCE) | grep -c '^>')" -eq 1
	! python3 checks/handoff_views.py package $(FAST_HANDOFF_DIR) $(FAST_RESULTS)/6_final.def $(FAST_RESULTS)/6_final.sdc \
	    $(FAST_CHECK_DIR)/bench_bist.log --period $(FAST_PERIOD) \
	    --pin-reference $(FAST_BAD_REFERENCE) > $(FAST_HANDOFF_BAD)/check.log 2>&1
	grep -E '^(PASS|FAIL) pin_order' $(FAST_HANDOFF_BAD)/check.log
	grep -q '^FAIL pin_order_reference .* 1 differ in edge, position, layer or centre: tile_data\[5\]$$' $(FAST_HANDOFF_BAD)/check.log
	grep -q '^PASS pin_order ' $(FAST_HANDOFF_BAD)/check.log
	@echo "fast-handoff-check-bad: the moved reference pin failed as expected"

# The window of bist_done at the grade's period.
.PHONY: fast-bist-done-window
fast-bist-done-window:
	$(MAKE) --no-print-directory bist-done-window RESULTS=$(FAST_RESULTS) HANDOFF_CONSTRAINTS=$(FAST_CONSTRAINTS) \
	    BIST_WINDOW_DIR=build/bist_done_window_fast

# ============================================================================
# handoff.mk : hand-off views of the low-power build
# ============================================================================

# The low-power package is written and checked by the 1.0 rules, in a
# folder of its own, with the 1.0 constraints. Its bench log comes from its
# own patched sources.
LOWPOWER_HANDOFF_DIR   ?= build/handoff_lowpower
LOWPOWER_CHECK_DIR     ?= build/checks_lowpower_handoff
# The pins and their order are those of release 1.0's routed DEF.
LOWPOWER_PIN_REFERENCE ?= build/flow/results/asap7/cps_interp/base/6_final.def
LOWPOWER_HANDOFF        = $(MAKE) --no-print-directory RESULTS=$(LOWPOWER_RESULTS) HANDOFF_DIR=$(LOWPOWER_HANDOFF_DIR) \
                          CHECK_DIR=$(LOWPOWER_CHECK_DIR) CHECK_RTL="$(LOWPOWER_RTL)"

.PHONY: lowpower-handoff
lowpower-handoff:
	$(LOWPOWER_HANDOFF) handoff

.PHONY: lowpower-handoff-check
lowpower-handoff-check:
	test -n "$(LOWPOWER_RTL)" || { echo "lowpower-handoff-check: make lowpower-src first, for the build's sources"; false; }
	test -s $(LOWPOWER_PIN_REFERENCE) || { echo "lowpower-handoff-check: $(LOWPOWER_PIN_REFERENCE) is missing"; false; }
	$(LOWPOWER_HANDOFF) handoff-check HANDOFF_PIN_REFERENCE=$(LOWPOWER_PIN_REFERENCE)

# ----------------------------------------------------------------------------
# Project checks on the low-power build
# ----------------------------------------------------------------------------
# The checks of 1.0 on the build's netlist, its patched RTL and its own
# sign-off timing, with the enables of its 31 macro clock gates held to the
# macro input margin.
LOWPOWER_SIGNOFF_TIMING ?= build/signoff_lowpower_full/timing/func/SS/sta.tsv

.PHONY: lowpower-checks
lowpower-checks: lowpower-src
	test -n "$(LOWPOWER_RTL)"
	$(MAKE) checks CHECK_DIR=build/checks_lowpower CHECK_RTL="$(LOWPOWER_RTL)" \
	    CHECK_NETLIST=$(LOWPOWER_RESULTS)/6_final.v CHECK_DEF=$(LOWPOWER_RESULTS)/6_final.def \
	    SIGNOFF_TIMING=$(LOWPOWER_SIGNOFF_TIMING) MACRO_GATES=31 \
	    SIGNOFF_REPORT=build/signoff_lowpower_full/report.json SHARE_BUILD="Low-power build"

# A build that should hold 31 gates is judged as if it held 32, and the
# estimate with a nanosecond of setup uncertainty must fail every gate.
.PHONY: lowpower-gates-bad
lowpower-gates-bad:
	@mkdir -p build/checks_lowpower/macro
	! $(MAKE) --no-print-directory macro-setup CHECK_DIR=build/checks_lowpower SIGNOFF_TIMING=$(LOWPOWER_SIGNOFF_TIMING) \
	    MACRO_GATES=32 > build/checks_lowpower/macro/gates_bad.log 2>&1
	grep -q '^FAIL macro_gates .* 31 macro clock gate enables with a setup path, 32 expected' build/checks_lowpower/macro/gates_bad.log
	$(MAKE) --no-print-directory macro-setup-bad CHECK_DIR=build/checks_lowpower CHECK_DEF=$(LOWPOWER_RESULTS)/6_final.def \
	    MACRO_GATES=31 > build/checks_lowpower/macro/gates_uncertain.log 2>&1
	test "$$(grep -c '^FAIL u_.*clock_gate.u_icg ' build/checks_lowpower/macro/uncertain_check.log)" -eq 31
	@echo "lowpower-gates-bad: the wrong gate count and the tightened constraints failed as expected"

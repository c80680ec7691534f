# ============================================================================
# handoff.mk : checks, hand-off and drop of the spare build and release 1.4
# ============================================================================

# Both layouts are checked and packaged by the 1.0 rules, in folders of
# their own, with the 1.0 constraints. The spare build carries the
# low-power function, release 1.4 its patched sources.
SPARE_SIGNOFF_TIMING  ?= build/signoff_spare_full/timing/func/SS/sta.tsv
REL14_SIGNOFF_TIMING  ?= build/signoff_rel14_full/timing/func/SS/sta.tsv
REL14_RTL              = $(addprefix $(REL14_SRC)/,$(shell sed -e 's|//.*||' -e 's|\#.*||' $(REL14_SRC)/rtl/files.f 2>/dev/null))
REL14_PIN_REFERENCE   ?= build/flow/results/asap7/cps_interp/base/6_final.def

# ----------------------------------------------------------------------------
# Project checks
# ----------------------------------------------------------------------------
.PHONY: spare-checks
spare-checks: lowpower-src
	test -n "$(LOWPOWER_RTL)"
	$(MAKE) checks CHECK_DIR=build/checks_spare CHECK_RTL="$(LOWPOWER_RTL)" \
	    CHECK_NETLIST=$(SPARE_RESULTS)/6_final.v CHECK_DEF=$(SPARE_RESULTS)/6_final.def \
	    SIGNOFF_TIMING=$(SPARE_SIGNOFF_TIMING) MACRO_GATES=31 \
	    SIGNOFF_REPORT=build/signoff_spare_full/report.json SHARE_BUILD="Spare build"

.PHONY: rel14-checks
rel14-checks: rel14-src
	test -n "$(REL14_RTL)"
	$(MAKE) checks CHECK_DIR=build/checks_rel14 CHECK_RTL="$(REL14_RTL)" \
	    CHECK_NETLIST=$(REL14_RESULTS)/6_final.v CHECK_DEF=$(REL14_RESULTS)/6_final.def \
	    SIGNOFF_TIMING=$(REL14_SIGNOFF_TIMING) MACRO_GATES=31 \
	    SIGNOFF_REPORT=build/signoff_rel14_full/report.json SHARE_BUILD="Release 1.4"

# ----------------------------------------------------------------------------
# Hand-off packages
# ----------------------------------------------------------------------------
SPARE_HANDOFF = $(MAKE) --no-print-directory RESULTS=$(SPARE_RESULTS) HANDOFF_DIR=build/handoff_spare \
                CHECK_DIR=build/checks_spare_handoff CHECK_RTL="$(LOWPOWER_RTL)"
REL14_HANDOFF = $(MAKE) --no-print-directory RESULTS=$(REL14_RESULTS) HANDOFF_DIR=build/handoff_rel14 \
                CHECK_DIR=build/checks_rel14_handoff CHECK_RTL="$(REL14_RTL)"

.PHONY: spare-handoff
spare-handoff:
	$(SPARE_HANDOFF) handoff

.PHONY: spare-handoff-check
spare-handoff-check:
	test -n "$(LOWPOWER_RTL)" || { echo "spare-handoff-check: make lowpower-src first, for the build's sources"; false; }
	test -s $(REL14_PIN_REFERENCE) || { echo "spare-handoff-check: $(REL14_PIN_REFERENCE) is missing"; false; }
	$(SPARE_HANDOFF) handoff-check HANDOFF_PIN_REFERENCE=$(REL14_PIN_REFERENCE)

.PHONY: rel14-handoff
rel14-handoff:
	$(REL14_HANDOFF) handoff

.PHONY: rel14-handoff-check
rel14-handoff-check:
	test -n "$(REL14_RTL)" || { echo "rel14-handoff-check: make rel14-src first, for the release's sources"; false; }
	test -s $(REL14_PIN_REFERENCE) || { echo "rel14-handoff-check: $(REL14_PIN_REFERENCE) is missing"; false; }
	$(REL14_HANDOFF) handoff-check HANDOFF_PIN_REFERENCE=$(REL14_PIN_REFERENCE)

# ----------------------------------------------------------------------------
# Static drop on the workload and with every macro clock gate open
# ----------------------------------------------------------------------------
# As for the low-power build, with each layout's own sign-off power.
define gated_ir
	python3 flow/gates_open_power.py $(2) $(LOWPOWER_OPEN_FROM) -o $(3)
	status=0; \
	    $(MAKE) --no-print-directory ir-trace RESULTS=$(1) IR_POWER_FILE=$(2) IR_TRACE_DIR=$(4) || status=1; \
	    $(MAKE) --no-print-directory ir-trace RESULTS=$(1) IR_POWER_FILE=$(3) IR_TRACE_DIR=$(4)_open || status=1; \
	    exit $$status
endef

.PHONY: spare-ir
spare-ir:
	$(call gated_ir,$(SPARE_RESULTS),build/signoff_spare_full/power/instances.tsv,$(SPARE_DIR)/gates_open_power.tsv,build/ir_trace_spare)

.PHONY: rel14-ir
rel14-ir:
	$(call gated_ir,$(REL14_RESULTS),build/signoff_rel14_full/power/instances.tsv,$(REL14_DIR)/gates_open_power.tsv,build/ir_trace_rel14)

# ----------------------------------------------------------------------------
# Picture of the change
# ----------------------------------------------------------------------------
# Spare groups in blue, the spares that the cap wires in green and its
# rerouted nets in red, over the macros.
.PHONY: rel14-picture
rel14-picture:
	FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen klayout -zz -r flow/rel14/picture_eco.py \
	    -rd layout=$(REL14_RESULTS)/6_final.def -rd summary=$(REL14_REPORTS)/rate_cap_summary.txt \
	    -rd image=doc/images/cps_interp_rel14_routed.png

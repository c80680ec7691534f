# ============================================================================
# portrait.mk : build of the release 1.5 portrait layout
# ============================================================================

# The portrait build is release 1.4's function, from release 1.4's patched
# sources, laid out anew on a portrait outline in a work folder of its own.
PORTRAIT_DIR       = build/portrait
PORTRAIT_RESULTS   = $(PORTRAIT_DIR)/results/asap7/cps_interp/base
PORTRAIT_REPORTS   = $(PORTRAIT_DIR)/reports/asap7/cps_interp/base
PORTRAIT_FILES     = $(PORTRAIT_DIR)/synth/files.f
PORTRAIT_CONFIG    = flow/portrait/config.mk
PORTRAIT_SETTINGS  = FLOW_DIR=$(PORTRAIT_DIR) RTL_LIST=$(PORTRAIT_FILES) FLOW_CONFIG=$(PORTRAIT_CONFIG) \
                     FLOW_EXTRA_INPUTS="flow/lowpower/config.mk flow/lowpower/floorplan.tcl"
PORTRAIT_STAGES    = synth floorplan place cts grt route eco finish gds equivalence \
                     check-floorplan check-floorplan-bad check-floorplan-pins-bad

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# Release 1.4's file list, which names its patched copy of the RTL.
$(PORTRAIT_FILES): $(REL14_SYNTH_DIR)/files.f
	@mkdir -p $(dir $@)
	cp $< $@

.PHONY: portrait-design
portrait-design: $(PORTRAIT_FILES)

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------
.PHONY: $(addprefix portrait-,$(PORTRAIT_STAGES))
$(addprefix portrait-,$(PORTRAIT_STAGES)): portrait-%: $(PORTRAIT_FILES)
	$(MAKE) --no-print-directory $* $(PORTRAIT_SETTINGS)

.PHONY: portrait-layout
portrait-layout: portrait-gds

# Upright, without the pin names, which blacken the long edges.
.PHONY: portrait-picture
portrait-picture: $(PORTRAIT_RESULTS)/6_final.def
	FLOW_HOME=$(FLOW_HOME) klayout -zz -r flow/picture.py -rd layout=$< -rd size=620x900 -rd labels=off \
	    -rd image=doc/images/cps_interp_portrait_routed.png

# ----------------------------------------------------------------------------
# Project checks
# ----------------------------------------------------------------------------
# The checks of 1.0 on the build's routed netlist, release 1.4's patched RTL
# and the build's own sign-off timing, with the enables of the 31 macro
# clock gates held to the macro input margin. The floorplan items take the
# portrait arrangement from the build's settings.
PORTRAIT_SIGNOFF_TIMING ?= build/signoff_portrait_full/timing/func/SS/sta.tsv

.PHONY: portrait-checks
portrait-checks: rel14-src
	test -n "$(REL14_RTL)"
	$(MAKE) checks CHECK_DIR=build/checks_portrait CHECK_RTL="$(REL14_RTL)" FLOW_CONFIG=$(PORTRAIT_CONFIG) \
	    CHECK_NETLIST=$(PORTRAIT_RESULTS)/6_final.v CHECK_DEF=$(PORTRAIT_RESULTS)/6_final.def \
	    SIGNOFF_TIMING=$(PORTRAIT_SIGNOFF_TIMING) MACRO_GATES=31 \
	    SIGNOFF_REPORT=build/signoff_portrait_full/report.json SHARE_BUILD="Portrait build"

# ----------------------------------------------------------------------------
# Hand-off package
# ----------------------------------------------------------------------------
# Written and checked by the 1.0 rules in a folder of its own. The pins and
# their order are this build's own, so no earlier layout is the reference.
PORTRAIT_HANDOFF = $(MAKE) --no-print-directory RESULTS=$(PORTRAIT_RESULTS) HANDOFF_DIR=build/handoff_portrait \
                   CHECK_DIR=build/checks_portrait_handoff CHECK_RTL="$(REL14_RTL)"

.PHONY: portrait-handoff
portrait-handoff:
	$(PORTRAIT_HANDOFF) handoff

.PHONY: portrait-handoff-check
portrait-handoff-check:
	test -n "$(REL14_RTL)" || { echo "portrait-handoff-check: make rel14-src first, for the release's sources"; false; }
	$(PORTRAIT_HANDOFF) handoff-check

# ----------------------------------------------------------------------------
# Static drop on the workload and with every macro clock gate open
# ----------------------------------------------------------------------------
.PHONY: portrait-ir
portrait-ir:
	$(call gated_ir,$(PORTRAIT_RESULTS),build/signoff_portrait_full/power/instances.tsv,$(PORTRAIT_DIR)/gates_open_power.tsv,build/ir_trace_portrait)

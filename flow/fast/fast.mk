# ============================================================================
# fast.mk : build of the 1.2 GHz grade
# ============================================================================

# The grade is release 1.1's function laid out anew at 833 ps. It takes the
# patched sources of make eco-src and runs the 1.0 stages in a work folder
# of its own, with its own settings and constraints.
FAST_DIR        = build/fast
FAST_RESULTS    = $(FAST_DIR)/results/asap7/cps_interp/base
FAST_SETTINGS   = FLOW_DIR=$(FAST_DIR) RTL_LIST=$(ECO_SYNTH_DIR)/files.f \
                  FLOW_CONFIG=flow/fast/config.mk FUNC_SDC=constraints/fast/cps_interp_func.sdc
FAST_STAGES     = synth floorplan place cts grt route eco finish gds equivalence check-floorplan

# The file list must exist before the stage's make reads it.
.PHONY: $(addprefix fast-,$(FAST_STAGES))
$(addprefix fast-,$(FAST_STAGES)): fast-%: $(ECO_SYNTH_DIR)/files.f $(FAST_DIR)/design.json
	$(MAKE) --no-print-directory $* $(FAST_SETTINGS)

# ----------------------------------------------------------------------------
# Design description for sign-off
# ----------------------------------------------------------------------------
# Release 1.1's, with the grade's clock and flow settings.
$(FAST_DIR)/design.json: $(ECO_SYNTH_DIR)/files.f flow/fast/fast.mk
	@mkdir -p $(dir $@)
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	    design["clocks"][0].update(period_ns=0.833, target_ns=0.833); \
	    design["flow"] = {"config": "flow/fast/config.mk", "sdc": ["constraints/fast/cps_interp_func.sdc"]}; \
	    json.dump(design, open(sys.argv[2], "w"), indent=2)' $(ECO_SRC)/design.json $@

.PHONY: fast-design
fast-design: $(FAST_DIR)/design.json

# ----------------------------------------------------------------------------
# Project checks on the grade
# ----------------------------------------------------------------------------
# The checks of 1.0 on the grade's netlist, its patched RTL, its own
# sign-off timing and constraints, and the bench's BIST run at 833 ps.
FAST_SIGNOFF_TIMING ?= build/signoff_fast_full/timing/func/SS/sta.tsv

.PHONY: fast-checks
fast-checks: eco-src
	test -n "$(ECO_CHECK_RTL)"
	$(MAKE) checks CHECK_DIR=build/checks_fast CHECK_RTL="$(ECO_CHECK_RTL)" \
	    CHECK_NETLIST=$(FAST_RESULTS)/6_final.v CHECK_DEF=$(FAST_RESULTS)/6_final.def \
	    SIGNOFF_TIMING=$(FAST_SIGNOFF_TIMING) \
	    FUNC_SDC=constraints/fast/cps_interp_func.sdc BENCH_PERIOD_NS=0.833 \
	    SIGNOFF_REPORT=build/signoff_fast_full/report.json SHARE_BUILD="1.2 GHz grade"

# ----------------------------------------------------------------------------
# Picture of the routed grade
# ----------------------------------------------------------------------------
.PHONY: fast-picture
fast-picture:
	$(MAKE) --no-print-directory picture $(FAST_SETTINGS) PICTURE=doc/images/cps_interp_fast_routed.png

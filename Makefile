# ============================================================================
# Makefile : cps_interp flow, checks and sign-off
# ============================================================================

SHELL := /bin/bash

.DEFAULT_GOAL := all

include $(sort $(wildcard tools/*.mk))
include eco/eco.mk
include flow/fast/fast.mk
include flow/fast/handoff.mk
include flow/lowpower/lowpower.mk
include flow/lowpower/handoff.mk
include flow/rel14/rel14.mk
include flow/rel14/handoff.mk
include flow/portrait/portrait.mk

MAX_ROUTING_LAYER := $(shell sed -n 's/^export MAX_ROUTING_LAYER *= *//p' flow/config.mk)
CHECK_FLOORPLAN    = FLOW_HOME=$(FLOW_HOME) MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) \
                     FLOORPLAN_ARRANGEMENT=$(FLOORPLAN_ARRANGEMENT) \
                     openroad -no_splash -exit flow/check_floorplan.tcl

# The build's own settings give the arrangement, read at each use because
# FLOW_CONFIG changes per build. A config that is missing passes none, so
# the check stops rather than judging a landscape die.
FLOORPLAN_ARRANGEMENT = $(if $(wildcard $(FLOW_CONFIG)),$(or $(shell sed -n -E \
                            's/^export +FLOORPLAN_ARRANGEMENT *[:?]?= *([^ ]*).*/\1/p' $(FLOW_CONFIG)),landscape))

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
	north=$$(sed -n -E 's/^DIEAREA \( 0 0 \) \( [0-9]+ ([0-9]+) \) ;/\1/p' $(PLACED_DEF)); \
	    test -n "$$north" && \
	    sed -E -e '/^ *- u_coeff1[.]u_macro /s/\) N ;/) FN ;/' \
	           -e "/^ *- tile_data\[5\] /,/;/s/(PLACED|FIXED) \( [0-9-]+ [0-9-]+ \)/\1 ( 100000 $$((north - 12)) )/" \
	           $(PLACED_DEF) > $(BAD_DEF)
	DEF_FILE=$(BAD_DEF) $(CHECK_FLOORPLAN) > $(FLOW_DIR)/check_floorplan_bad.log 2>&1; \
	    status=$$?; grep -E '^(PASS|FAIL|check_floorplan)' $(FLOW_DIR)/check_floorplan_bad.log; \
	    test $$status -ne 0 && test "$$(grep -c '^FAIL' $(FLOW_DIR)/check_floorplan_bad.log)" -eq 2 && \
	    grep -q '^FAIL macro_facing' $(FLOW_DIR)/check_floorplan_bad.log && \
	    grep -q '^FAIL pin_edges' $(FLOW_DIR)/check_floorplan_bad.log
	@echo "check-floorplan-bad: the spoiled copy failed as expected"

# A copy of the placed DEF with tile_data[3] and tile_data[4] swapped on the
# west edge. The check must fail on pin_order alone.
PINS_BAD_DEF = $(FLOW_DIR)/cps_interp_pins_bad.def

.PHONY: check-floorplan-pins-bad
check-floorplan-pins-bad: $(PLACED_DEF)
	location='s/.*(PLACED|FIXED) (\( [0-9-]+ [0-9-]+ \)).*/\2/p'; \
	    third=$$(sed -n -E "/^PINS /,/^END PINS/{/^ *- tile_data\[3\] /,/;/$$location}" $(PLACED_DEF)); \
	    fourth=$$(sed -n -E "/^PINS /,/^END PINS/{/^ *- tile_data\[4\] /,/;/$$location}" $(PLACED_DEF)); \
	    test -n "$$third" -a -n "$$fourth" -a "$$third" != "$$fourth" && \
	    sed -E -e "/^PINS /,/^END PINS/{/^ *- tile_data\[3\] /,/;/s/(PLACED|FIXED) \( [0-9-]+ [0-9-]+ \)/\1 $$fourth/}" \
	           -e "/^PINS /,/^END PINS/{/^ *- tile_data\[4\] /,/;/s/(PLACED|FIXED) \( [0-9-]+ [0-9-]+ \)/\1 $$third/}" \
	           $(PLACED_DEF) > $(PINS_BAD_DEF)
	DEF_FILE=$(PINS_BAD_DEF) $(CHECK_FLOORPLAN) > $(FLOW_DIR)/check_floorplan_pins_bad.log 2>&1; \
	    status=$$?; grep -E '^(PASS|FAIL|check_floorplan)' $(FLOW_DIR)/check_floorplan_pins_bad.log; \
	    test $$status -ne 0 && test "$$(grep -c '^FAIL' $(FLOW_DIR)/check_floorplan_pins_bad.log)" -eq 1 && \
	    grep -q '^FAIL pin_order' $(FLOW_DIR)/check_floorplan_pins_bad.log
	@echo "check-floorplan-pins-bad: the copy with two tile pins swapped failed as expected"

# ----------------------------------------------------------------------------
# Early sign-off of constraints and taps on the placed design
# ----------------------------------------------------------------------------
.PHONY: early
early: $(PLACED_DEF)
	signoff run -j $(THREADS) signoff/cps_interp.toml --early $(PLACED_DEF)

# ----------------------------------------------------------------------------
# Sign-off and picture of the routed block
# ----------------------------------------------------------------------------
# A whole run takes most of the machine's memory at six jobs, so a single
# run keeps to four, and make signoff gives each of its two side-by-side
# runs half of SIGNOFF_JOBS.
SIGNOFF_JOBS  ?= 4
ROUTED_DEF     = $(RESULTS)/6_final.def

.PHONY: signoff-layout
signoff-layout: $(RESULTS)/6_final.gds
	signoff run -j $(SIGNOFF_JOBS) signoff/cps_interp.toml --only timing,layout --out build/signoff_layout

# SIGNOFF_ARGS=--release applies the release bars, under which nothing may
# stay open; `make release` runs it so.
SIGNOFF_ARGS  ?=

# The first six layouts are signed off two at a time, side by side at half
# the jobs each: 1.0 with release 1.1, the ECO on its routed layout, the
# 1.2 GHz grade with the low-power build, and the spare build with release
# 1.4, the metal-only change on it. The portrait build follows alone at all
# the jobs. Each run's own equivalence checks and project checks follow it.
# Every step runs, whatever an earlier one found. Release 1.1's layout is
# wired on the 1.0 layout and does not take the synthesis of its patched
# RTL, so that netlist, sign-off's synthesized netlist of release 1.1, is
# named here.
ECO_SIGNOFF      = signoff/cps_interp_eco.toml
FAST_SIGNOFF     = signoff/cps_interp_fast.toml
LOWPOWER_SIGNOFF = signoff/cps_interp_lowpower.toml
SPARE_SIGNOFF    = signoff/cps_interp_spare.toml
REL14_SIGNOFF    = signoff/cps_interp_rel14.toml
PORTRAIT_SIGNOFF = signoff/cps_interp_portrait.toml
PAIR_JOBS        = $(shell echo $$(( $(SIGNOFF_JOBS) / 2 > 0 ? $(SIGNOFF_JOBS) / 2 : 1 )))

# $(1) and $(2) are the configurations, $(3) and $(4) their folders. Each
# run's report goes to a log beside its folder and its verdict is shown.
define signoff_pair
	{ signoff run -j $(PAIR_JOBS) $(1) $(SIGNOFF_ARGS) --out $(3) > $(3).log 2>&1 & first=$$!; \
	  signoff run -j $(PAIR_JOBS) $(2) $(SIGNOFF_ARGS) --out $(4) > $(4).log 2>&1; second=$$?; \
	  wait $$first; first=$$?; tail -n 1 $(3).log $(4).log; test $$first -eq 0 -a $$second -eq 0; }
endef

.PHONY: signoff
signoff: $(RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.gds $(ECO_NETLIST) fast-gds lowpower-gds spare-layout rel14-layout portrait-layout
	status=0; \
	    $(MAKE) eco-src || status=1; \
	    $(call signoff_pair,signoff/cps_interp.toml,$(ECO_SIGNOFF),build/signoff_full,build/signoff_eco_full) || status=1; \
	    $(MAKE) checks || status=1; \
	    $(MAKE) eco-equivalence || status=1; \
	    $(MAKE) eco-checks || status=1; \
	    $(MAKE) fast-design lowpower-src || status=1; \
	    $(call signoff_pair,$(FAST_SIGNOFF),$(LOWPOWER_SIGNOFF),build/signoff_fast_full,build/signoff_lowpower_full) || status=1; \
	    $(MAKE) fast-equivalence || status=1; \
	    $(MAKE) fast-checks || status=1; \
	    $(MAKE) lowpower-equivalence || status=1; \
	    $(MAKE) lowpower-checks || status=1; \
	    $(MAKE) lowpower-src rel14-src rel14-synth || status=1; \
	    $(call signoff_pair,$(SPARE_SIGNOFF),$(REL14_SIGNOFF),build/signoff_spare_full,build/signoff_rel14_full) || status=1; \
	    $(MAKE) rel14-equivalence || status=1; \
	    $(MAKE) spare-checks || status=1; \
	    $(MAKE) rel14-checks || status=1; \
	    $(MAKE) rel14-src || status=1; \
	    signoff run -j $(SIGNOFF_JOBS) $(PORTRAIT_SIGNOFF) $(SIGNOFF_ARGS) --out build/signoff_portrait_full \
	        > build/signoff_portrait_full.log 2>&1 || status=1; \
	    tail -n 1 build/signoff_portrait_full.log; \
	    $(MAKE) portrait-equivalence || status=1; \
	    $(MAKE) portrait-checks || status=1; \
	    exit $$status

.PHONY: release
release:
	$(MAKE) signoff SIGNOFF_ARGS=--release

PICTURE       ?= doc/images/cps_interp_routed.png

.PHONY: picture
picture: $(ROUTED_DEF)
	FLOW_HOME=$(FLOW_HOME) klayout -zz -r flow/picture.py -rd layout=$(ROUTED_DEF) \
	    -rd image=$(PICTURE)

# ----------------------------------------------------------------------------
# IR trace of the routed block
# ----------------------------------------------------------------------------
# The stock final report's IR analysis, rerun with the workload's power
# from sign-off and with sources on the full length of every M9 strap. It
# judges nothing and only fails when an analysis or a figure is missing.
IR_TRACE_DIR    ?= build/ir_trace
IR_POWER_FILE   ?= build/signoff_full/power/instances.tsv
IR_MACRO_POWER   = $(shell python3 -c "import tomllib; limits = tomllib.load(open('signoff/cps_interp.limits.toml', 'rb')); \
                       print(' '.join(f'{macro} {mw}' for macro, mw in limits['power']['macro_mw'].items()))")
IR_TRACE_RUN     = FLOW_HOME=$(FLOW_HOME) OUT_DIR=$(IR_TRACE_DIR) DEF_FILE=$(ROUTED_DEF) \
                   SPEF_FILE=$(RESULTS)/6_final.spef SDC_FILE=$(RESULTS)/6_final.sdc \
                   POWER_FILE=$(IR_POWER_FILE) MACRO_POWER="$(IR_MACRO_POWER)" \
                   timeout 3600 openroad -no_splash -threads $(THREADS) -exit flow/ir_trace.tcl

.PHONY: ir-trace
ir-trace:
	rm -rf $(IR_TRACE_DIR) && mkdir -p $(IR_TRACE_DIR)
	test -n "$(IR_MACRO_POWER)"
	test -s $(IR_POWER_FILE) || { echo "ir-trace: $(IR_POWER_FILE) is missing"; exit 1; }
	status=0; \
	    for session in stock workload; do \
	        SESSION=$$session $(IR_TRACE_RUN) > $(IR_TRACE_DIR)/$$session.log 2>&1 || \
	            { status=1; echo "ir-trace: session $$session failed"; tail -5 $(IR_TRACE_DIR)/$$session.log; }; \
	    done; \
	    python3 flow/ir_trace.py $(IR_TRACE_DIR)/figures.tsv $(IR_TRACE_DIR)/stock.log $(IR_TRACE_DIR)/workload.log || status=1; \
	    exit $$status

# ----------------------------------------------------------------------------
# CI and everything
# ----------------------------------------------------------------------------
.PHONY: ci-flow
ci-flow:
	$(MAKE) place
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-bad
	$(MAKE) check-floorplan-pins-bad
	$(MAKE) check-flow-guards
	$(MAKE) equivalence
	$(MAKE) early
	$(MAKE) portrait-place
	$(MAKE) portrait-check-floorplan portrait-check-floorplan-bad portrait-check-floorplan-pins-bad

.PHONY: all
all: test gds handoff fast-gds fast-handoff lowpower-gds lowpower-handoff spare-layout rel14-layout rel14-handoff \
     portrait-layout portrait-handoff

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

# Tests of the survivors of release 1.4's seed-2 mutant draw, on the 1.0
# tree and on release 1.4's copy, and each on a copy spoiled by its mutant,
# which must fail. The runs are in tools/extra_bench.mk and
# tools/survivor_units.mk.
.PHONY: survivor-tests
survivor-tests: extra-bench extra-bench-bad survivor-units survivor-units-bad

# ----------------------------------------------------------------------------
# The test command of the README, which CI runs
# ----------------------------------------------------------------------------
.PHONY: test
test: model-check rel14-model-check unit rel14-unit survivor-tests bench-check ci-flow

# ----------------------------------------------------------------------------
# Project checks on the placed or routed design
# ----------------------------------------------------------------------------
# CHECK_NETLIST and CHECK_DEF name the design, by default the routed one once
# it exists and the placed one until then. The simulator runs are in
# tools/checks.mk.
MACRO_DIR       = $(CHECK_DIR)/macro
FIGURES_DIR     = $(CHECK_DIR)/figures
LIBERTY_DIR     = $(FLOW_HOME)/platforms/asap7/lib/NLDM
CHECK_OPENROAD  = FLOW_HOME=$(FLOW_HOME) timeout $(CHECK_TIMEOUT) openroad -no_splash -threads $(CHECK_THREADS) -exit

$(CELL_MODELS): checks/cell_models.tcl
	@mkdir -p $(dir $@)
	FLOW_HOME=$(FLOW_HOME) MODELS_FILE=$@ yosys -q -c checks/cell_models.tcl

# Setup slack into the macros, from the sign-off's timing of the func mode
# at SS, or as the flow's own estimate from the DEF.
SIGNOFF_TIMING ?= build/signoff_full/timing/func/SS/sta.tsv
MACRO_GATES    ?= 0
MACRO_SETUP     = python3 checks/macro_setup.py --liberty $(LIBERTY_DIR) --gates $(MACRO_GATES)

.PHONY: macro-setup
macro-setup:
	$(MACRO_SETUP) signoff $(SIGNOFF_TIMING)

# $(1) is the DEF, $(2) the constraints, $(3) the name of the run. A routed
# DEF is timed on the parasitics extracted beside it, and the run fails if
# they are missing.
macro_spef      = $(if $(filter %/6_final.def,$(1)),$(basename $(1)).spef)

define macro_estimate
	rm -f $(MACRO_DIR)/$(3).tsv; \
	    DEF_FILE=$(1) SPEF_FILE=$(call macro_spef,$(1)) SDC_FILE=$(2) REPORT_FILE=$(MACRO_DIR)/$(3).tsv \
	        $(CHECK_OPENROAD) checks/macro_setup.tcl > $(MACRO_DIR)/$(3).log 2>&1; \
	    timing=$$?; $(MACRO_SETUP) estimate $(MACRO_DIR)/$(3).tsv; \
	    judged=$$?; test $$timing -eq 0 -a $$judged -eq 0
endef

.PHONY: macro-setup-estimate
macro-setup-estimate:
	@mkdir -p $(MACRO_DIR)
	$(call macro_estimate,$(CHECK_DEF),$(FUNC_SDC),estimate)

# A second nanosecond of setup uncertainty takes every macro input below
# the margin.
.PHONY: macro-setup-bad
macro-setup-bad:
	@mkdir -p $(MACRO_DIR)
	{ cat constraints/cps_interp_func.sdc; echo 'set_clock_uncertainty -setup 1000 [get_clocks clk]'; } \
	    > $(MACRO_DIR)/uncertain_func.sdc
	! { $(call macro_estimate,$(CHECK_DEF),$(MACRO_DIR)/uncertain_func.sdc,uncertain); } > $(MACRO_DIR)/uncertain_check.log 2>&1
	grep -E '^(PASS|FAIL)|misses' $(MACRO_DIR)/uncertain_check.log
	grep -q '^FAIL u_' $(MACRO_DIR)/uncertain_check.log
	! grep -q '^PASS u_' $(MACRO_DIR)/uncertain_check.log
	@echo "macro-setup-bad: the tightened constraints failed as expected"

# Two timing files, as two sign-off runs leave them, must stop the check
# rather than let it pick one, and the file with a 30 ps input must fail.
MACRO_SHORT_ROWS = macro_pin\tu_ratemap0.u_macro/addr_in[0]\nslack\tmax\tdata\t-\t0.030\tu_ratemap0.u_macro/addr_in[0]\tu_tile_queue/CLK\n

.PHONY: macro-setup-files-bad
macro-setup-files-bad:
	@mkdir -p $(MACRO_DIR)
	printf '$(MACRO_SHORT_ROWS)' > $(MACRO_DIR)/short_sta.tsv
	sed 's/0\.030/0.090/' $(MACRO_DIR)/short_sta.tsv > $(MACRO_DIR)/long_sta.tsv
	! $(MACRO_SETUP) signoff $(MACRO_DIR)/short_sta.tsv $(MACRO_DIR)/long_sta.tsv > $(MACRO_DIR)/two_files.log 2>&1
	grep 'needs exactly one' $(MACRO_DIR)/two_files.log
	! $(MACRO_SETUP) signoff $(MACRO_DIR)/short_sta.tsv > $(MACRO_DIR)/short_file.log 2>&1
	grep '^FAIL u_ratemap0' $(MACRO_DIR)/short_file.log
	$(MACRO_SETUP) signoff $(MACRO_DIR)/long_sta.tsv > $(MACRO_DIR)/long_file.log 2>&1
	grep '^PASS u_ratemap0' $(MACRO_DIR)/long_file.log
	@echo "macro-setup-files-bad: two files and the 30 ps input failed as expected"

# Cells, SLVT share and BIST length, then the floorplan items of the DEF.
BIST_FIGURE    ?= $(BENCH_BIST_LOG)

.PHONY: design-figures
design-figures: $(BIST_FIGURE)
	@mkdir -p $(FIGURES_DIR)
	python3 checks/design_figures.py $(CHECK_DEF) $(BIST_FIGURE); figures=$$?; \
	    DEF_FILE=$(CHECK_DEF) MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) FLOORPLAN_ARRANGEMENT=$(FLOORPLAN_ARRANGEMENT) \
	        $(CHECK_OPENROAD) flow/check_floorplan.tcl \
	        > $(FIGURES_DIR)/check_floorplan.log 2>&1; floorplan=$$?; \
	    grep -E '^(PASS|FAIL|check_floorplan)' $(FIGURES_DIR)/check_floorplan.log; \
	    test $$figures -eq 0 -a $$floorplan -eq 0

# Every LVT cell of the copy turns SLVT, and the bench log's BIST length
# grows past the limit.
.PHONY: design-figures-bad
design-figures-bad: $(BENCH_BIST_LOG)
	@mkdir -p $(FIGURES_DIR)
	sed -E '/^COMPONENTS/,/^END COMPONENTS/s/_ASAP7_75t_L /_ASAP7_75t_SL /' $(CHECK_DEF) > $(FIGURES_DIR)/slvt.def
	sed -E 's/^FIGURE bist_cycles .*/FIGURE bist_cycles 12001/' $(BENCH_BIST_LOG) > $(FIGURES_DIR)/bench_bist_long.log
	! python3 checks/design_figures.py $(FIGURES_DIR)/slvt.def $(FIGURES_DIR)/bench_bist_long.log \
	    > $(FIGURES_DIR)/bad_check.log 2>&1
	cat $(FIGURES_DIR)/bad_check.log
	grep -q '^PASS placed_cells' $(FIGURES_DIR)/bad_check.log
	grep -q '^FAIL slvt_share' $(FIGURES_DIR)/bad_check.log
	grep -q '^FAIL bist_cycles' $(FIGURES_DIR)/bad_check.log
	@echo "design-figures-bad: the spoiled DEF and log failed as expected"

# Each rail's static drop in the layout's sign-off, against 14 mV less the
# top's share over the build in the integration notes.
SIGNOFF_REPORT ?= build/signoff_full/report.json
SHARE_BUILD    ?= Release 1.0
IR_SHARE        = python3 checks/ir_share.py --notes doc/integration.rst

.PHONY: ir-share
ir-share:
	$(IR_SHARE) --build "$(SHARE_BUILD)" $(SIGNOFF_REPORT)

# Reports written here: a drop over the block's side on VDD, one without
# its VSS item and one within both sides, which must pass. A build that the
# table does not list must fail too.
IR_REPORT = {"checks": {"ir": {"figures": {"ir_drop_mv": {"value": 8.4}, "ir_drop_pct": {"value": 1.2}}, "items": [%s]}}}
IR_ITEM   = {"name": "drop/%s", "text": "%s %% (at most 2), at a cell"}
IR_DIR    = $(CHECK_DIR)/ir_share

.PHONY: ir-share-bad
ir-share-bad:
	@mkdir -p $(IR_DIR)
	printf '$(IR_REPORT)\n' "$$(printf '$(IR_ITEM), $(IR_ITEM)' VDD 1.2000 VSS 1.0000)" > $(IR_DIR)/over.json
	printf '$(IR_REPORT)\n' "$$(printf '$(IR_ITEM)' VDD 1.0000)" > $(IR_DIR)/no_vss.json
	printf '$(IR_REPORT)\n' "$$(printf '$(IR_ITEM), $(IR_ITEM)' VDD 1.1200 VSS 1.2500)" > $(IR_DIR)/within.json
	! $(IR_SHARE) --build "Release 1.0" $(IR_DIR)/over.json > $(IR_DIR)/over.log
	grep '^FAIL ir_share/VDD' $(IR_DIR)/over.log
	! $(IR_SHARE) --build "Release 1.0" $(IR_DIR)/no_vss.json > $(IR_DIR)/no_vss.log
	grep '^FAIL ir_share .*no drop of VSS' $(IR_DIR)/no_vss.log
	! $(IR_SHARE) --build "Release 0.9" $(IR_DIR)/within.json > $(IR_DIR)/unlisted.log
	grep "^FAIL ir_share .*no row 'Release 0.9'" $(IR_DIR)/unlisted.log
	$(IR_SHARE) --build "Release 1.0" $(IR_DIR)/within.json > $(IR_DIR)/within.log
	grep -c '^PASS ir_share/' $(IR_DIR)/within.log | grep -qx 2
	@echo "ir-share-bad: the drop over the block's side, the missing rail and the unlisted build failed as expected"

# Worst internal hold at FF against the edge rate of the clock at clk, for
# the margin that the integration notes give the top. A figure, not a check.
.PHONY: hold-top-clock
hold-top-clock:
	@mkdir -p $(CHECK_DIR)
	DEF_FILE=$(CHECK_DEF) SPEF_FILE=$(basename $(CHECK_DEF)).spef SDC_FILE=$(FUNC_SDC) \
	    REPORT_FILE=$(CHECK_DIR)/hold_top_clock.tsv $(CHECK_OPENROAD) checks/hold_top_clock.tcl \
	    > $(CHECK_DIR)/hold_top_clock.log 2>&1
	cat $(CHECK_DIR)/hold_top_clock.tsv

# Worst setup slack at SS by class of path (rate read, coefficient bus,
# lanes, each link's inputs and outputs, macro inputs and gate enables). A
# figure for judging a floorplan, not a check.
.PHONY: path-classes
path-classes:
	@mkdir -p $(CHECK_DIR)
	DEF_FILE=$(CHECK_DEF) SPEF_FILE=$(call macro_spef,$(CHECK_DEF)) SDC_FILE=$(FUNC_SDC) \
	    REPORT_FILE=$(CHECK_DIR)/path_classes.txt $(CHECK_OPENROAD) flow/path_classes.tcl > $(CHECK_DIR)/path_classes.log 2>&1
	cat $(CHECK_DIR)/path_classes.txt

# Distance from each macro side with rows to the nearest M5 strap of each
# rail that is not cut at the macro. A figure for judging a floorplan, not
# a check.
.PHONY: strap-gaps
strap-gaps:
	python3 flow/strap_gaps.py $(CHECK_DEF) $(FLOW_HOME)/platforms/asap7/lef

# Every check runs, whatever the others find, and each one's time is shown.
CHECKS          = scan-shift reset-known reset-known-netlist macro-setup macro-setup-estimate design-figures ir-share
CHECKS_BAD      = scan-shift-bad reset-known-bad macro-setup-bad macro-setup-files-bad design-figures-bad ir-share-bad

define run_all
	@failed=""; for check in $(1); do \
	    start=$$(date +%s); \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	    echo "$$check: $$(( $$(date +%s) - start )) s"; \
	done; \
	echo "$(2):$${failed:- none}"; test -z "$$failed"
endef

.PHONY: checks
checks:
	$(call run_all,$(CHECKS),checks that failed on $(CHECK_NETLIST) and $(CHECK_DEF))

# The same checks on the release 1.1 layout, its patched RTL and its own
# sign-off timing.
ECO_CHECK_RTL   = $(addprefix $(ECO_SRC)/,$(shell sed -e 's|//.*||' -e 's|\#.*||' $(ECO_SRC)/rtl/files.f 2>/dev/null))

.PHONY: eco-checks
eco-checks:
	test -n "$(ECO_CHECK_RTL)"
	$(MAKE) checks CHECK_DIR=build/checks_eco CHECK_RTL="$(ECO_CHECK_RTL)" \
	    CHECK_NETLIST=$(ECO_RESULTS)/6_final.v CHECK_DEF=$(ECO_RESULTS)/6_final.def \
	    SIGNOFF_TIMING=build/signoff_eco_full/timing/func/SS/sta.tsv \
	    SIGNOFF_REPORT=build/signoff_eco_full/report.json SHARE_BUILD="Release 1.1"

.PHONY: checks-bad
checks-bad:
	$(call run_all,$(CHECKS_BAD),spoiled inputs that did not fail as expected)

# ----------------------------------------------------------------------------
# Hand-off views of the routed block
# ----------------------------------------------------------------------------
# The views are built from the routed results, which are read and never
# written. A stamp holds their hash, so the views are redone only when the
# routed design changes, and the build fails if it changed meanwhile.
PLATFORM_LEF    = $(FLOW_HOME)/platforms/asap7/lef
HANDOFF_LEFS    = $(foreach flavour,L R SL,$(PLATFORM_LEF)/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
                  $(foreach macro,$(MACROS),$(PLATFORM_LEF)/$(macro).lef)
# A timing view's key is its corner in func mode and MODE_CORNER in the test
# modes, so the func views keep their plain names.
HANDOFF_MODES   = func shift bist
HANDOFF_KEYS    = $(HANDOFF_CORNERS) $(foreach mode,$(filter-out func,$(HANDOFF_MODES)),$(addprefix $(mode)_,$(HANDOFF_CORNERS)))
view_mode       = $(if $(findstring _,$(1)),$(firstword $(subst _, ,$(1))),func)
view_corner     = $(lastword $(subst _, ,$(1)))
HANDOFF_MAPS    = $(addprefix $(HANDOFF_DIR)/cps_interp,_scan_map.txt _memory_map.txt)
HANDOFF_VIEWS   = $(addprefix $(HANDOFF_DIR)/cps_interp,.gds .lef .v .spef _pins.txt) $(HANDOFF_MAPS) \
                  $(HANDOFF_DIR)/cps_interp.sdc $(foreach mode,$(filter-out func,$(HANDOFF_MODES)),$(HANDOFF_DIR)/cps_interp_$(mode).sdc) \
                  $(foreach key,$(HANDOFF_KEYS),$(HANDOFF_DIR)/cps_interp_$(key).lib)

$(HANDOFF_DIR)/routed.sha: FORCE
	@mkdir -p $(HANDOFF_DIR)
	@for file in $(ROUTED_FILES); do \
	    test -s $$file || { echo "handoff: $$file is missing, so the block must be routed first"; exit 1; }; \
	done
	@sha256sum $(ROUTED_FILES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "handoff: routed results changed"; fi

$(HANDOFF_DIR)/cps_interp.gds: $(HANDOFF_DIR)/routed.sha
	cp $(RESULTS)/6_final.gds $@

$(HANDOFF_DIR)/cps_interp.spef: $(HANDOFF_DIR)/routed.sha
	cp $(RESULTS)/6_final.spef $@

$(HANDOFF_MAPS) &: $(HANDOFF_DIR)/routed.sha flow/scan_map.py
	python3 flow/scan_map.py --def $(RESULTS)/6_final.def --chains $(RESULTS)/scan_chains.txt \
	    --lef $(HANDOFF_LEFS) -o $(HANDOFF_DIR)/cps_interp_scan_map.txt --memory-map $(HANDOFF_DIR)/cps_interp_memory_map.txt

.PHONY: handoff
handoff: $(HANDOFF_VIEWS)
	@sha256sum --quiet --check $(HANDOFF_DIR)/routed.sha || \
	    { echo "handoff: the routed results changed during the build, so it must be run again"; exit 1; }
	@ls -l $(HANDOFF_VIEWS)

# ----------------------------------------------------------------------------
# Checks of the hand-off views
# ----------------------------------------------------------------------------
# Each view is read back and judged against the routed DEF. The timing
# views are compared port by port with the flow's own timer on the DEF at
# the same corner, both with the ports at zero delay into 5 fF.
HANDOFF_CHECK   = $(HANDOFF_DIR)/check
HANDOFF_SESSION     = FLOW_HOME=$(FLOW_HOME) CORE_PERIOD=$(HANDOFF_PERIOD) timeout $(CHECK_TIMEOUT)
HANDOFF_JUDGE   = python3 checks/handoff_views.py

$(HANDOFF_CHECK)/wrapper.v: $(HANDOFF_DIR)/routed.sha checks/handoff_views.py
	@mkdir -p $(dir $@)
	$(HANDOFF_JUDGE) wrapper $(RESULTS)/6_final.def $@

$(HANDOFF_CHECK)/routed_%.tsv: $(HANDOFF_DIR)/routed.sha $(HANDOFF_DIR)/cps_interp.spef checks/handoff_timing.tcl
	@mkdir -p $(dir $@)
	SESSION=routed MODE=$(call view_mode,$*) CORNER=$(call view_corner,$*) DEF_FILE=$(RESULTS)/6_final.def SPEF_FILE=$(HANDOFF_DIR)/cps_interp.spef \
	    FIGURES_FILE=$@.new $(HANDOFF_SESSION) $(HANDOFF_TIMER) \
	    checks/handoff_timing.tcl > $(HANDOFF_CHECK)/routed_$*.log 2>&1 || { tail -20 $(HANDOFF_CHECK)/routed_$*.log; false; }
	mv $@.new $@

# $(1) is the view, $(2) the figures, $(3) the log.
define view_figures
	SESSION=view MODE=$(call view_mode,$(patsubst view_%.tsv,%,$(notdir $(2)))) \
	    CORNER=$(call view_corner,$(patsubst view_%.tsv,%,$(notdir $(2)))) VIEW_FILE=$(1) WRAPPER_FILE=$(HANDOFF_CHECK)/wrapper.v \
	    FIGURES_FILE=$(2).new $(HANDOFF_SESSION) $(HANDOFF_TIMER) \
	    checks/handoff_timing.tcl > $(3) 2>&1 || { tail -20 $(3); false; }
	mv $(2).new $(2)
endef

$(HANDOFF_CHECK)/view_%.tsv: $(HANDOFF_DIR)/cps_interp_%.lib $(HANDOFF_CHECK)/wrapper.v checks/handoff_timing.tcl
	$(call view_figures,$<,$@,$(HANDOFF_CHECK)/view_$*.log)

HANDOFF_FIGURES = $(foreach key,$(HANDOFF_KEYS),$(HANDOFF_CHECK)/routed_$(key).tsv $(HANDOFF_CHECK)/view_$(key).tsv)

# $(1) is the folder of the timing figures, $(2) to $(4) the LEF, GDS and
# netlist, $(5) the folder of the whole package. The memory map's BIST
# length is held against the bench's.
define handoff_judge
	$(HANDOFF_JUDGE) lef $(2) $(RESULTS)/6_final.def; lef=$$?; \
	    $(HANDOFF_JUDGE) gds $(3) $(RESULTS)/6_final.def; gds=$$?; \
	    $(HANDOFF_JUDGE) netlist $(4) $(RESULTS)/6_final.def; netlist=$$?; \
	    $(HANDOFF_JUDGE) timing $(1) $(RESULTS)/6_final.def $(HANDOFF_KEYS); timing=$$?; \
	    $(HANDOFF_JUDGE) package $(5) $(RESULTS)/6_final.def $(RESULTS)/6_final.sdc $(BENCH_BIST_LOG) \
	        --period $(HANDOFF_PERIOD) $(if $(HANDOFF_PIN_REFERENCE),--pin-reference $(HANDOFF_PIN_REFERENCE)); package=$$?; \
	    test $$lef -eq 0 -a $$gds -eq 0 -a $$netlist -eq 0 -a $$timing -eq 0 -a $$package -eq 0
endef

.PHONY: handoff-check
handoff-check: handoff $(HANDOFF_FIGURES) $(BENCH_BIST_LOG)
	@{ $(call handoff_judge,$(HANDOFF_CHECK),$(HANDOFF_DIR)/cps_interp.lef,$(HANDOFF_DIR)/cps_interp.gds,$(HANDOFF_DIR)/cps_interp.v,$(HANDOFF_DIR)); } \
	    2>&1 | tee $(HANDOFF_CHECK)/check.log; test $${PIPESTATUS[0]} -eq 0

# Each view is spoiled once, and each spoil must fail its own items:
# tile_data[5] moved to the north edge and M4 blocked over the whole die in
# the LEF, a GDS of another name and size, quad_valid turned into an input
# in the netlist and in the slow view, the slow view standing in for the
# fast one as when both corners share a session, the shift view standing in
# for the bist one, and two flops of scan chain 3 swapped in the chain file.
# A copy of the package, linked file by file, then loses the shift
# constraints, the last flop of scan chain 7 and the memory u_tileq4, and
# takes the func constraints for the bist ones. Each spoiled file is
# removed before it is written, since writing through a link would spoil
# the package itself.
HANDOFF_BAD     = $(HANDOFF_DIR)/check_bad
BAD_PACKAGE     = $(HANDOFF_BAD)/package

# The same views and check for the release 1.1 layout, in a folder of their
# own.
.PHONY: eco-handoff
eco-handoff: $(ECO_RESULTS)/6_final.gds
	$(MAKE) handoff handoff-check RESULTS=$(ECO_RESULTS) HANDOFF_DIR=build/handoff_eco CHECK_DIR=build/checks_eco_handoff

.PHONY: handoff-check-bad
handoff-check-bad: handoff $(HANDOFF_FIGURES) $(BENCH_BIST_LOG)
	rm -rf $(HANDOFF_BAD) && mkdir -p $(BAD_PACKAGE)
	ln $(HANDOFF_VIEWS) $(BAD_PACKAGE)/
	rm $(BAD_PACKAGE)/cps_interp_shift.sdc $(BAD_PACKAGE)/cps_interp_bist.sdc
	cp $(HANDOFF_DIR)/cps_interp.sdc $(BAD_PACKAGE)/cps_interp_bist.sdc
	rm $(BAD_PACKAGE)/cps_interp_scan_map.txt
	last=$$(awk '$$1 == "summary" && $$2 == 7 { print $$8 }' $(HANDOFF_DIR)/cps_interp_scan_map.txt) && test -n "$$last" && \
	    awk -v last="$$last" '!($$1 == "flop" && $$8 == last)' $(HANDOFF_DIR)/cps_interp_scan_map.txt > $(BAD_PACKAGE)/cps_interp_scan_map.txt
	rm $(BAD_PACKAGE)/cps_interp_memory_map.txt
	awk '!($$1 == "memory" && $$10 == "u_tileq4.u_macro")' $(HANDOFF_DIR)/cps_interp_memory_map.txt > $(BAD_PACKAGE)/cps_interp_memory_map.txt
	set -- $$(awk '$$1 == "SIZE" { print $$2, $$4; exit }' $(HANDOFF_DIR)/cps_interp.lef) && \
	    awk -v width=$$1 -v height=$$2 \
	        '/^  PIN tile_data\[5\]$$/ { pin = 1 } pin && /RECT/ { sub(/RECT .*/, "RECT  100 " height - 0.084 " 100.024 " height " ;") } \
	         /^  END tile_data\[5\]$$/ { pin = 0 } \
	         /^  OBS/ { obs = 1 } obs && /LAYER/ { m4 = ($$2 == "M4") } \
	         m4 && /RECT/ { if (!done) print "     RECT  0 0 " width " " height " ;"; done = 1; next } { print }' \
	        $(HANDOFF_DIR)/cps_interp.lef > $(HANDOFF_BAD)/cps_interp.lef
	python3 -c 'import klayout.db as db, sys; layout = db.Layout(); top = layout.create_cell("cps_interp_old"); \
	    top.shapes(layout.layer(1, 0)).insert(db.Box(0, 0, 200000, 150000)); layout.write(sys.argv[1])' \
	    $(HANDOFF_BAD)/cps_interp.gds
	sed -e 's/^ output quad_valid;/ input quad_valid;/' $(HANDOFF_DIR)/cps_interp.v > $(HANDOFF_BAD)/cps_interp.v
	awk '/pin\("quad_valid"\)/ { pin = 1 } pin && /direction/ { sub(/output/, "input"); pin = 0 } { print }' \
	    $(HANDOFF_DIR)/cps_interp_slow.lib > $(HANDOFF_BAD)/cps_interp_slow.lib
	cp $(HANDOFF_DIR)/cps_interp_slow.lib $(HANDOFF_BAD)/cps_interp_fast.lib
	cp $(HANDOFF_CHECK)/view_*.tsv $(HANDOFF_CHECK)/routed_*.tsv $(HANDOFF_BAD)/
	$(call view_figures,$(HANDOFF_BAD)/cps_interp_slow.lib,$(HANDOFF_BAD)/view_slow.tsv,$(HANDOFF_BAD)/view_slow.log)
	$(call view_figures,$(HANDOFF_BAD)/cps_interp_fast.lib,$(HANDOFF_BAD)/view_fast.tsv,$(HANDOFF_BAD)/view_fast.log)
	cp $(HANDOFF_DIR)/cps_interp_shift_slow.lib $(HANDOFF_BAD)/cps_interp_bist_slow.lib
	$(call view_figures,$(HANDOFF_BAD)/cps_interp_bist_slow.lib,$(HANDOFF_BAD)/view_bist_slow.tsv,$(HANDOFF_BAD)/view_bist_slow.log)
	awk '$$1 == 3 { swap = $$4; $$4 = $$5; $$5 = swap } { print }' $(RESULTS)/scan_chains.txt > $(HANDOFF_BAD)/scan_chains.txt
	! { $(call handoff_judge,$(HANDOFF_BAD),$(HANDOFF_BAD)/cps_interp.lef,$(HANDOFF_BAD)/cps_interp.gds,$(HANDOFF_BAD)/cps_interp.v,$(BAD_PACKAGE)); } \
	    > $(HANDOFF_BAD)/check.log 2>&1
	! python3 flow/scan_map.py --def $(RESULTS)/6_final.def --chains $(HANDOFF_BAD)/scan_chains.txt \
	    --lef $(HANDOFF_LEFS) -o $(HANDOFF_BAD)/cps_interp_scan_map.txt \
	    --memory-map $(HANDOFF_BAD)/cps_interp_memory_map.txt >> $(HANDOFF_BAD)/check.log 2>&1
	grep -E '^(FAIL|scan_map)' $(HANDOFF_BAD)/check.log
	grep -q '^FAIL lef_edges .*tile_data\[5\]' $(HANDOFF_BAD)/check.log
	grep -q '^FAIL lef_pin_shapes .*tile_data\[5\]' $(HANDOFF_BAD)/check.log
	grep -q '^FAIL lef_obs\[M4\] .* 676 of 676 pins covered, .* keep-out 0.0 of' $(HANDOFF_BAD)/check.log
	grep -q '^FAIL gds_top ' $(HANDOFF_BAD)/check.log
	grep -q '^FAIL gds_outline ' $(HANDOFF_BAD)/check.log
	grep -q '^FAIL netlist_ports .*quad_valid' $(HANDOFF_BAD)/check.log
	grep -q '^FAIL view_ports\[slow\] .*quad_valid' $(HANDOFF_BAD)/check.log
	grep -q '^FAIL view_clock_to_output\[fast\] ' $(HANDOFF_BAD)/check.log
	grep -q '^FAIL view_corner_order ' $(HANDOFF_BAD)/check.log
	grep -q '^FAIL view_setup\[bist_slow\] .*tile_valid' $(HANDOFF_BAD)/check.log
	grep -q '^scan_map: chain 3 in the DEF differs' $(HANDOFF_BAD)/check.log
	grep -q '^FAIL package_files .*missing cps_interp_shift.sdc' $(HANDOFF_BAD)/check.log
	grep -q '^FAIL sdc\[shift\] ' $(HANDOFF_BAD)/check.log
	grep -q '^FAIL sdc\[bist\] .*test inputs held' $(HANDOFF_BAD)/check.log
	grep -q '^PASS sdc\[func\] ' $(HANDOFF_BAD)/check.log
	grep -q '^FAIL scan_map_summary .*chain 7 summary gives' $(HANDOFF_BAD)/check.log
	grep -q '^FAIL scan_map_flops .* 1 in no chain' $(HANDOFF_BAD)/check.log
	grep -q '^FAIL memory_map_groups .*missing u_tileq4.u_macro' $(HANDOFF_BAD)/check.log
	grep -q '^PASS memory_bist_length ' $(HANDOFF_BAD)/check.log
	@echo "handoff-check-bad: every spoiled view failed as expected"

# ============================================================================
# checks.mk : Poppy runs of the project checks
# ============================================================================

FLOW_HOME      ?= /opt/orfs/flow
CHECK_DIR       = build/checks
CHECK_THREADS   = 2
CHECK_TIMEOUT   = 1800

# The routed design is judged once it exists, the placed one until then.
ROUTED_BASE     = build/flow/results/asap7/cps_interp/base/6_final
CHECK_NETLIST  ?= $(if $(wildcard $(ROUTED_BASE).v),$(ROUTED_BASE).v,build/flow/cps_interp_placed.v)
CHECK_DEF      ?= $(if $(wildcard $(ROUTED_BASE).def),$(ROUTED_BASE).def,build/flow/cps_interp_placed.def)

CHECK_RTL       = $(shell sed -e 's|//.*||' -e 's|\#.*||' rtl/files.f)
MACRO_MODELS    = $(sort $(wildcard rtl/macros/*.v))
KIT_SEQ_MODEL   = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v checks/icg_macro_models.v
CELL_MODELS     = $(CHECK_DIR)/cell_models.v
NETLIST_MODELS  = $(CELL_MODELS) checks/icg_models.v checks/icg_macro_models.v $(MACRO_MODELS)

# Four-state throughout, every register and memory from X.
POPPY_SIM       = timeout $(CHECK_TIMEOUT) poppy sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) \
                  --timescale 1ns/1ps -nospecify --seed 1

# ----------------------------------------------------------------------------
# Scan shift through every chain
# ----------------------------------------------------------------------------
SCAN_DIR        = $(CHECK_DIR)/scan
SCAN_ITEMS      = $(foreach chain,0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15,'scan_shift[$(chain)]')

# $(1) is the netlist, $(2) the name of the run. Both the trace and the
# simulation run whatever the other finds, and either one fails the check.
define scan_shift
	rm -f $(SCAN_DIR)/$(2).hex; \
	    python3 checks/scan_chains.py trace $(1) $(SCAN_DIR)/$(2).hex | tee $(SCAN_DIR)/$(2)_trace.log; \
	    trace=$${PIPESTATUS[0]}; \
	    $(POPPY_SIM) --top scan_shift_tb $(NETLIST_MODELS) $(1) checks/scan_shift_tb.sv \
	        +chains=$(SCAN_DIR)/$(2).hex > $(SCAN_DIR)/$(2).log 2>&1; \
	    python3 checks/verdict.py scan_shift $(SCAN_DIR)/$(2).log $$? 'scan_shift done:' $(SCAN_ITEMS); \
	    shift=$$?; test $$trace -eq 0 -a $$shift -eq 0
endef

.PHONY: scan-shift
scan-shift: $(NETLIST_MODELS)
	@mkdir -p $(SCAN_DIR)
	$(call scan_shift,$(CHECK_NETLIST),shift)

# Chains 5 and 9 swap their tails at the middle flop, so each scan input
# reaches the other chain's scan output after the same length.
.PHONY: scan-shift-bad
scan-shift-bad: $(NETLIST_MODELS)
	@mkdir -p $(SCAN_DIR)
	python3 checks/scan_chains.py spoil $(CHECK_NETLIST) $(SCAN_DIR)/spoiled.v
	! { $(call scan_shift,$(SCAN_DIR)/spoiled.v,spoiled); } > $(SCAN_DIR)/spoiled_check.log 2>&1
	grep -E '^(PASS|FAIL)|misses' $(SCAN_DIR)/spoiled_check.log
	test "$$(grep -c '^FAIL' $(SCAN_DIR)/spoiled_check.log)" -eq 6
	grep -q '^FAIL scan_trace\[5\] .* ends at scan_out\[9\]' $(SCAN_DIR)/spoiled_check.log
	grep -q '^FAIL scan_trace\[9\] .* ends at scan_out\[5\]' $(SCAN_DIR)/spoiled_check.log
	grep -q '^FAIL scan_shift\[5\]' $(SCAN_DIR)/spoiled_check.log
	grep -q '^FAIL scan_shift\[9\]' $(SCAN_DIR)/spoiled_check.log
	@echo "scan-shift-bad: the crossed chains failed as expected"

# ----------------------------------------------------------------------------
# Control outputs known after reset
# ----------------------------------------------------------------------------
RESET_DIR       = $(CHECK_DIR)/reset
RESET_ITEMS     = unknown_start tile_ready setup_ready quad_valid bist_done bist_fail traffic

# $(1) is the design's sources, $(2) the name of the run.
define reset_known
	$(POPPY_SIM) --top reset_known_tb $(1) checks/reset_known_tb.sv > $(RESET_DIR)/$(2).log 2>&1; \
	    python3 checks/verdict.py reset_known $(RESET_DIR)/$(2).log $$? 'reset_known done:' $(RESET_ITEMS)
endef

.PHONY: reset-known
reset-known:
	@mkdir -p $(RESET_DIR)
	$(call reset_known,$(CHECK_RTL) $(MACRO_MODELS) $(KIT_SEQ_MODEL),rtl)

.PHONY: reset-known-netlist
reset-known-netlist: $(NETLIST_MODELS)
	@mkdir -p $(RESET_DIR)
	$(call reset_known,$(NETLIST_MODELS) $(CHECK_NETLIST),netlist)

# The copy loses the reset of read_pending, the staging read's valid flop.
# It stays unknown after reset and poisons the prefetch count, and with it
# quad_valid.
BAD_RTL_DIR     = $(RESET_DIR)/bad_rtl
BAD_RTL         = $(addprefix $(BAD_RTL_DIR)/,$(notdir $(CHECK_RTL)))

.PHONY: reset-known-bad
reset-known-bad:
	rm -rf $(BAD_RTL_DIR) && mkdir -p $(BAD_RTL_DIR)
	cp $(CHECK_RTL) $(BAD_RTL_DIR)/
	sed -i -E '/^ *read_pending +<= +1.b0;/d' $(BAD_RTL_DIR)/cps_output_stage.v
	! cmp -s rtl/cps_output_stage.v $(BAD_RTL_DIR)/cps_output_stage.v
	! { $(call reset_known,$(BAD_RTL) $(MACRO_MODELS) $(KIT_SEQ_MODEL),bad_rtl); } > $(RESET_DIR)/bad_rtl_check.log 2>&1
	grep -E '^(PASS|FAIL)|misses' $(RESET_DIR)/bad_rtl_check.log
	grep -q '^FAIL quad_valid' $(RESET_DIR)/bad_rtl_check.log
	@echo "reset-known-bad: the copy without the reset term failed as expected"

# ----------------------------------------------------------------------------
# BIST length from the bench
# ----------------------------------------------------------------------------
# The log is kept only when the run passes, so a failed run is redone.
BENCH_BIST_LOG  = $(CHECK_DIR)/bench_bist.log
BENCH_PERIOD_NS = 0.943

$(BENCH_BIST_LOG): $(CHECK_RTL) $(MACRO_MODELS) tb/cps_interp_tb.sv
	@mkdir -p $(CHECK_DIR)
	$(POPPY_SIM) --top cps_interp_tb $(CHECK_RTL) $(MACRO_MODELS) $(KIT_SEQ_MODEL) tb/cps_interp_tb.sv \
	    +test=bist +period_ns=$(BENCH_PERIOD_NS) > $@.run 2>&1; \
	    status=$$?; tail -3 $@.run; test $$status -eq 0 && mv $@.run $@

# ----------------------------------------------------------------------------
# Unit benches of the 1.0 tree
# ----------------------------------------------------------------------------
UNIT_BENCHES    = cps_clock_gate:cps_clock_gate_tb cps_reset_sync:cps_reset_sync_tb cps_fp_mul:cps_fp_mul_tb \
                  cps_fp_sum3:cps_fp_sum3_tb cps_fp_recip:cps_fp_recip_tb cps_sram:cps_sram_tb \
                  cps_mbist:cps_mbist_tb cps_packet_decoder:cps_packet_decoder_tb \
                  cps_tile_queue:cps_tile_queue_tb cps_rate_combiner:cps_rate_combiner_tb \
                  cps_tile_setup:cps_tile_setup_tb cps_coverage_merge:cps_coverage_merge_tb \
                  cps_eval_lane:cps_eval_lane_tb cps_derivative:cps_derivative_tb \
                  cps_output_stage:cps_output_stage_tb cps_interp:cps_interp_bist_tb \
                  cps_mbist_faulty:cps_mbist_tb

.PHONY: unit
unit:
	@$(call unit_benches,.,build/unit,$(UNIT_BENCHES))

# ----------------------------------------------------------------------------
# Unit benches of the low-power build's macro clock gates
# ----------------------------------------------------------------------------
# The benches live in the patched copy and name their files from its root.
# Each prints BENCH PASS as its last line.
LOWPOWER_UNIT   = cps_macro_clock_gate:cps_macro_clock_gate_tb cps_interp_macro_clocks:cps_interp_macro_clocks_tb \
                  cps_sram:cps_sram_tb cps_mbist:cps_mbist_tb cps_interp:cps_interp_bist_tb
LOWPOWER_BAD    = $(LOWPOWER_DIR)/unit_bad

# $(1) is the copy's root, $(2) the folder of the logs, $(3) the benches.
define unit_benches
	mkdir -p $(2); failed=""; for bench in $(3); do \
	    folder=$${bench%%:*}; top=$${bench##*:}; \
	    ( cd $(1) && FLOW_HOME=$(FLOW_HOME) timeout 600 poppy sim -f tests/unit/$$folder/files.f --top $$top --seed 1 \
	        --threads $(CHECK_THREADS) ) > $(2)/$$folder.log 2>&1; status=$$?; \
	    if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(2)/$$folder.log)" = "BENCH PASS" ]; then \
	        echo "PASS $$folder"; else echo "FAIL $$folder"; failed="$$failed $$folder"; fi; \
	done; test -z "$$failed"
endef

.PHONY: lowpower-unit
lowpower-unit: lowpower-src
	@$(call unit_benches,$(LOWPOWER_SRC),$(LOWPOWER_DIR)/unit,$(LOWPOWER_UNIT))

# The coefficient macros' gate enable tied high must fail both benches of
# the gates and leave the others passing.
.PHONY: lowpower-unit-bad
lowpower-unit-bad: lowpower-src
	rm -rf $(LOWPOWER_BAD) && mkdir -p $(LOWPOWER_BAD)
	cp -a $(LOWPOWER_SRC)/rtl $(LOWPOWER_SRC)/tests $(LOWPOWER_BAD)/
	sed -i 's/wire clock_enable = macro_ce & ~reset;/wire clock_enable = 1'"'"'b1;/' $(LOWPOWER_BAD)/rtl/cps_sram_coeff.v
	! cmp -s $(LOWPOWER_SRC)/rtl/cps_sram_coeff.v $(LOWPOWER_BAD)/rtl/cps_sram_coeff.v
	! { $(call unit_benches,$(LOWPOWER_BAD),$(LOWPOWER_BAD)/logs,$(LOWPOWER_UNIT)); } > $(LOWPOWER_BAD)/check.log 2>&1
	cat $(LOWPOWER_BAD)/check.log
	test "$$(grep -c '^FAIL' $(LOWPOWER_BAD)/check.log)" -eq 2
	grep -q '^FAIL cps_macro_clock_gate$$' $(LOWPOWER_BAD)/check.log
	grep -q '^FAIL cps_interp_macro_clocks$$' $(LOWPOWER_BAD)/check.log
	@echo "lowpower-unit-bad: the gate enable tied high failed both gate benches, as expected"

# ----------------------------------------------------------------------------
# Unit benches of release 1.4's rate cap
# ----------------------------------------------------------------------------
# The decoder and combiner benches check the cap, and the low-power build's
# benches run again on the release 1.4 copy, with the output stage's bench on
# the gated staging macros.
REL14_UNIT      = cps_packet_decoder:cps_packet_decoder_tb cps_rate_combiner:cps_rate_combiner_tb $(LOWPOWER_UNIT) \
                  cps_output_stage_gated:cps_output_stage_tb
REL14_BAD       = $(REL14_DIR)/unit_bad

.PHONY: rel14-unit
rel14-unit: rel14-src
	@$(call unit_benches,$(REL14_SRC),$(REL14_DIR)/unit,$(REL14_UNIT))

# The combiner ignores coefficient bit 304 and the decoder's current cap
# loses its reset, which must fail the decoder and combiner benches and leave
# the others passing.
.PHONY: rel14-unit-bad
rel14-unit-bad: rel14-src
	rm -rf $(REL14_BAD) && mkdir -p $(REL14_BAD)
	cp -a $(REL14_SRC)/rtl $(REL14_SRC)/tests $(REL14_BAD)/
	sed -i 's/sample_cap *<= coef_state\[16\];/sample_cap <= 1'"'"'b0;/' $(REL14_BAD)/rtl/cps_rate_combiner.v
	sed -i '/^ *draw_cap *<= 1'"'"'b0;/d' $(REL14_BAD)/rtl/cps_packet_decoder.v
	! cmp -s $(REL14_SRC)/rtl/cps_rate_combiner.v $(REL14_BAD)/rtl/cps_rate_combiner.v
	! cmp -s $(REL14_SRC)/rtl/cps_packet_decoder.v $(REL14_BAD)/rtl/cps_packet_decoder.v
	! { $(call unit_benches,$(REL14_BAD),$(REL14_BAD)/logs,$(REL14_UNIT)); } > $(REL14_BAD)/check.log 2>&1
	cat $(REL14_BAD)/check.log
	test "$$(grep -c '^FAIL' $(REL14_BAD)/check.log)" -eq 2
	grep -q '^FAIL cps_packet_decoder$$' $(REL14_BAD)/check.log
	grep -q '^FAIL cps_rate_combiner$$' $(REL14_BAD)/check.log
	@echo "rel14-unit-bad: the spoiled cap failed the decoder and combiner benches, as expected"

# ----------------------------------------------------------------------------
# Power estimate on the workload's activity
# ----------------------------------------------------------------------------
# The netlist runs the bench's workload from the project's root, where the
# bench finds its cases, and Poppy writes the DUT's activity as SAIF.
# OpenROAD then prices it at TT with placement parasitics, or with the SPEF
# when one is given, and the specification's macro access power is added.
POWER_NETLIST  ?= $(CHECK_NETLIST)
POWER_DEF      ?= $(CHECK_DEF)
POWER_SPEF     ?=
POWER_SOURCES  ?= .
POWER_LIMITS   ?= signoff/cps_interp.limits.toml
POWER_DIR      ?= build/power_estimate/design
POWER_BENCH     = $(POWER_SOURCES)/tb/cps_interp_tb.sv
POWER_MODELS    = $(CELL_MODELS) checks/icg_models.v checks/icg_macro_models.v $(sort $(wildcard $(POWER_SOURCES)/rtl/macros/*.v))

# Poppy writes the dots and dollar signs of the flat netlist's names
# escaped, and OpenROAD's SAIF reader takes them only bare, as in the DEF.
# Left escaped, no flop, clock gate or macro pin is annotated.
$(POWER_DIR)/activity.saif: $(POWER_NETLIST) $(POWER_BENCH) checks/power_activity_tb.sv $(CELL_MODELS)
	@mkdir -p $(POWER_DIR)
	start=$$(date +%s); \
	    $(POPPY_SIM) --top power_activity_tb $(POWER_MODELS) $(POWER_NETLIST) $(POWER_BENCH) checks/power_activity_tb.sv \
	        --activity $@.run --activity-scope power_activity_tb.bench.dut +test=workload > $(POWER_DIR)/simulation.log 2>&1; \
	    status=$$?; last=$$(tail -n 1 $(POWER_DIR)/simulation.log); \
	    echo "power_estimate: simulation of $(POWER_NETLIST), exit $$status, '$$last', $$(( $$(date +%s) - start )) s"; \
	    test $$status -eq 0 -a "$$last" = "BENCH PASS"
	sed -e 's/\\\([.$$]\)/\1/g' $@.run > $@.plain && rm $@.run && mv $@.plain $@

# $(1) is the activity, $(2) its scope, $(3) the folder of the figures.
define power_estimate
	mkdir -p $(3); rm -f $(3)/power.tsv $(3)/estimate.tsv; start=$$(date +%s); \
	    DEF_FILE=$(POWER_DEF) SPEF_FILE=$(POWER_SPEF) SDC_FILE=$(FUNC_SDC) ACTIVITY_FILE=$(1) ACTIVITY_SCOPE=$(2) \
	        REPORT_FILE=$(3)/power.tsv $(CHECK_OPENROAD) checks/power_estimate.tcl > $(3)/openroad.log 2>&1; \
	    status=$$?; grep -E '^(Annotated|power_estimate)' $(3)/openroad.log; \
	    echo "power_estimate: OpenROAD exit $$status, $$(( $$(date +%s) - start )) s"; \
	    test $$status -eq 0 && python3 checks/power_estimate.py $(3)/power.tsv $(3)/power_macros.tsv $(POWER_LIMITS) \
	        -o $(3)/estimate.tsv
endef

.PHONY: power-estimate
power-estimate: $(POWER_DIR)/activity.saif
	@$(call power_estimate,$<,power_activity_tb/bench/dut,$(POWER_DIR))

# A copy of the activity with the DUT's instance renamed, as a dump of
# another scope would be, leaves every net without activity.
POWER_BAD_DIR   = $(POWER_DIR)/bad

.PHONY: power-estimate-bad
power-estimate-bad: $(POWER_DIR)/activity.saif
	rm -rf $(POWER_BAD_DIR) && mkdir -p $(POWER_BAD_DIR)
	sed -e '0,/^(INSTANCE dut$$/s//(INSTANCE spare/' $< > $(POWER_BAD_DIR)/activity.saif
	! cmp -s $< $(POWER_BAD_DIR)/activity.saif
	! { $(call power_estimate,$(POWER_BAD_DIR)/activity.saif,power_activity_tb/bench/dut,$(POWER_BAD_DIR)); } \
	    > $(POWER_BAD_DIR)/check.log 2>&1
	cat $(POWER_BAD_DIR)/check.log
	grep -q '^power_estimate: FAIL activity on 0.0% of the nets, below 90%' $(POWER_BAD_DIR)/check.log
	test ! -e $(POWER_BAD_DIR)/estimate.tsv
	@echo "power-estimate-bad: the activity of another scope failed as expected"

# The low-power build as placed and as routed. Its bench is release 1.1's,
# which reads the cases of release 1.1's copy.
.PHONY: lowpower-power-estimate
lowpower-power-estimate: eco-src lowpower-src
	status=0; \
	    $(MAKE) --no-print-directory power-estimate POWER_DIR=build/power_estimate/lowpower_placed \
	        POWER_NETLIST=$(LOWPOWER_DIR)/cps_interp_placed.v POWER_DEF=$(LOWPOWER_DIR)/cps_interp_placed.def \
	        POWER_SOURCES=$(LOWPOWER_SRC) POWER_LIMITS=signoff/cps_interp_lowpower.limits.toml || status=1; \
	    $(MAKE) --no-print-directory power-estimate POWER_DIR=build/power_estimate/lowpower_routed \
	        POWER_NETLIST=$(LOWPOWER_RESULTS)/6_final.v POWER_DEF=$(LOWPOWER_RESULTS)/6_final.def \
	        POWER_SPEF=$(LOWPOWER_RESULTS)/6_final.spef \
	        POWER_SOURCES=$(LOWPOWER_SRC) POWER_LIMITS=signoff/cps_interp_lowpower.limits.toml || status=1; \
	    exit $$status

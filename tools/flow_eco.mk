# ============================================================================
# flow_eco.mk : release 1.1 as an ECO on the routed 1.0 layout
# ============================================================================

# The ECO reads the 1.0 results in build/flow and writes only under
# build/eco, beside the patched sources of make eco-src.
ECO_DIR         = build/eco
ECO_SYNTH_DIR   = $(ECO_DIR)/synth
ECO_NETLIST     = $(ECO_SYNTH_DIR)/cps_interp.v
ECO_RESULTS     = $(ECO_DIR)/results/asap7/cps_interp/base
ECO_REPORTS     = $(ECO_DIR)/reports/asap7/cps_interp/base
ECO_CHANGE_TCL  = flow/override_eco.tcl
ECO_LAYOUT_DEF  = $(ECO_RESULTS)/6_final.def

# ----------------------------------------------------------------------------
# Patched sources and their synthesis
# ----------------------------------------------------------------------------
# Synthesis takes the 1.0 script and settings. The copy's file list names
# rtl/, so it is re-rooted at the copy.
$(ECO_SYNTH_DIR)/files.f: eco/rel11.patch $(wildcard eco/rel11_bench.patch) eco/eco.mk $(RTL_LIST) $(RTL_FILES)
	$(MAKE) --no-print-directory eco-src
	@mkdir -p $(dir $@)
	sed -e 's|^rtl/|$(ECO_SRC)/rtl/|' $(ECO_SRC)/rtl/files.f > $@

$(ECO_NETLIST): $(ECO_SYNTH_DIR)/files.f tools/synth.tcl constraints/cps_interp_func.sdc constraints/cps_interp_common.sdc
	rm -rf $(ECO_SYNTH_DIR)/stages
	FLOW_HOME=$(FLOW_HOME) gatesyn tools/synth.tcl $(ECO_SYNTH_DIR) $< $(LANES) $(THREADS) constraints/cps_interp_func.sdc 2>&1 | tee $(ECO_SYNTH_DIR)/synth.log; \
	    test $${PIPESTATUS[0]} -eq 0
	@cat $(ECO_SYNTH_DIR)/cell_counts.txt

.PHONY: eco-synth
eco-synth: $(ECO_NETLIST)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
ORFS_ECO        = $(ORFS_LATE) WORK_HOME=$(ECO_DIR)

$(ECO_RESULTS)/5_route.odb: $(RESULTS)/6_final.def flow/eco_layout.tcl flow/stage_report.tcl \
                            $(ECO_CHANGE_TCL) $(ECO_REPAIR_TCL)
	rm -rf $(addprefix $(ECO_DIR)/,results logs reports objects)
	mkdir -p $(ECO_RESULTS)
	cp $(RESULTS)/6_final.odb $(ECO_RESULTS)/1_0_final.odb
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/1_0_final.sdc
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/5_1_grt.sdc
	cp $(RESULTS)/scan_chains.txt $(ECO_RESULTS)/1_0_scan_chains.txt
	$(ORFS_ECO) run RUN_SCRIPT=flow/eco_layout.tcl RUN_LOG_NAME_STEM=5_eco_layout \
	    ECO_CHANGE_TCL=$(ECO_CHANGE_TCL) ECO_REPAIR_TCL=$(ECO_REPAIR_TCL)
	test -s $(ECO_RESULTS)/5_3_fillcell.odb
	$(ORFS_ECO) do-5_route do-5_route.sdc

$(ECO_LAYOUT_DEF): $(ECO_RESULTS)/5_route.odb
	$(ORFS_ECO) do-finish

$(ECO_RESULTS)/6_final.gds: $(ECO_LAYOUT_DEF)
	$(ORFS_ECO) do-gds

.PHONY: eco-layout
eco-layout: $(ECO_RESULTS)/6_final.gds
	@cat $(ECO_REPORTS)/eco_layout_summary.txt

# ----------------------------------------------------------------------------
# Equivalence of the ECO netlist with the patched RTL
# ----------------------------------------------------------------------------
ECO_EQ_DIR      = $(or $(realpath build),$(CURDIR)/build)/eco/eqcheck
ECO_EQ_V        = $(ECO_RESULTS)/cps_interp_eco_functional.v
ECO_RTL_FILES   = $(filter-out $(ECO_SRC)/rtl/macros/%,$(shell sed -e 's|//.*||' -e 's|\#.*||' $(ECO_SYNTH_DIR)/files.f 2>/dev/null))

$(ECO_EQ_V): $(ECO_LAYOUT_DEF)
	ODB_FILE=$(ECO_RESULTS)/6_final.odb DEF_FILE=$(ECO_RESULTS)/cps_interp_eco.def VERILOG_FILE=$(ECO_RESULTS)/cps_interp_eco.v \
	    EQUIVALENCE_FILE=$@ $(LAYPNR) -exit flow/export.tcl

# $(1) is the checker's folder, $(2) the netlist.
define eco_eqcheck
	rm -rf $(1) && mkdir -p $(1)/ref $(1)/net
	gatesyn ref --top cps_interp -G LANES=$(LANES) --remove-port scan_out --threads $(THREADS) \
	    $(addprefix --lib ,$(EQ_LIBS)) -o $(1)/ref/cps_interp_ref.v $(ECO_RTL_FILES)
	cp $(2) $(1)/net/cps_interp_placed.v
	cp -r $(ECO_SYNTH_DIR)/stages $(1)/hints
	sed -e "s|@LIBERTY@|$(subst $(space),$(comma)$(space),$(foreach lib,$(EQ_LIBS),'$(lib)'))|" \
	    -e "s|@THREADS@|$(THREADS)|" tools/eqcheck.yaml > $(1)/job.yaml
	cd $(1) && eqcheck --config job.yaml > eqcheck.log 2>&1; echo $$? > exit_status
	tail -3 $(1)/eqcheck.log
endef

$(ECO_DIR)/eqcheck.pass: $(ECO_EQ_V) $(ECO_NETLIST) tools/eqcheck.yaml
	$(call eco_eqcheck,$(ECO_EQ_DIR),$(ECO_EQ_V))
	test "$$(cat $(ECO_EQ_DIR)/exit_status)" -eq 0
	touch $@

.PHONY: eco-equivalence
eco-equivalence: $(ECO_DIR)/eqcheck.pass

# The 1.0 layout's netlist lacks the override, so the same check must find
# it unequal to the patched RTL.
ECO_EQ_BAD_DIR  = $(ECO_EQ_DIR)_bad

.PHONY: eco-equivalence-bad
eco-equivalence-bad: $(RESULTS)/6_final.def $(ECO_NETLIST)
	@mkdir -p $(ECO_DIR)/release_1_0
	ODB_FILE=$(RESULTS)/6_final.odb DEF_FILE=$(ECO_DIR)/release_1_0/cps_interp.def VERILOG_FILE=$(ECO_DIR)/release_1_0/cps_interp.v \
	    EQUIVALENCE_FILE=$(ECO_DIR)/release_1_0/cps_interp_functional.v $(LAYPNR) -exit flow/export.tcl > $(ECO_DIR)/release_1_0/export.log 2>&1
	$(call eco_eqcheck,$(ECO_EQ_BAD_DIR),$(ECO_DIR)/release_1_0/cps_interp_functional.v)
	test "$$(cat $(ECO_EQ_BAD_DIR)/exit_status)" -eq 1
	grep -q 'Verdict: NOT-EQUIVALENT' $(ECO_EQ_BAD_DIR)/eqcheck.log
	@echo "eco-equivalence-bad: the 1.0 netlist was found unequal to the patched RTL, as expected"

# ============================================================================
# flow_rel14.mk : release 1.4 rate cap as a metal-only change
# ============================================================================

# The change reads the spare build's results in build/spare and writes only
# under build/rel14, beside the patched sources of make rel14-src.
# Targets are named before flow/rel14/rel14.mk is read, so the folder is
# spelled out here.
REL14_SYNTH_DIR = build/rel14/synth
REL14_NETLIST   = $(REL14_SYNTH_DIR)/cps_interp.v
REL14_RESULTS   = build/rel14/results/asap7/cps_interp/base
REL14_REPORTS   = build/rel14/reports/asap7/cps_interp/base
REL14_DEF       = $(REL14_RESULTS)/6_final.def
REL14_RTL_FILES = $(filter-out $(REL14_SRC)/rtl/macros/%,$(shell sed -e 's|//.*||' -e 's|\#.*||' $(REL14_SYNTH_DIR)/files.f 2>/dev/null))
PLANE_HOLD     ?= 1
BIST_HOLD      ?= 1
ORFS_REL14      = $(ORFS_LATE) DESIGN_CONFIG=flow/lowpower/config.mk WORK_HOME=$(REL14_DIR) \
                  SYNTH_NETLIST_FILES=$(LOWPOWER_DIR)/synth/cps_interp.v PLANE_HOLD=$(PLANE_HOLD) BIST_HOLD=$(BIST_HOLD)
REL14_INPUTS    = $(SPARE_DEF) flow/rel14/rate_cap_eco.tcl flow/lowpower/config.mk flow/config.mk \
                  flow/supply_rc.tcl flow/final_timing.tcl

# ----------------------------------------------------------------------------
# Patched sources and their synthesis
# ----------------------------------------------------------------------------
# Synthesis of the patched RTL is sign-off's synthesized netlist of the
# release. The layout does not take it: the change is wired from spares.
$(REL14_SYNTH_DIR)/files.f: eco/rel11.patch eco/rel11_bench.patch eco/lowpower.patch eco/rel14.patch \
                            $(wildcard eco/rel14_bench.patch) eco/eco.mk flow/rel14/rel14.mk $(RTL_LIST) $(RTL_FILES)
	$(MAKE) --no-print-directory rel14-src
	@mkdir -p $(dir $@)
	sed -e 's|^rtl/|$(REL14_SRC)/rtl/|' $(REL14_SRC)/rtl/files.f > $@

$(REL14_NETLIST): $(REL14_SYNTH_DIR)/files.f tools/synth.tcl constraints/cps_interp_func.sdc constraints/cps_interp_common.sdc
	rm -rf $(REL14_SYNTH_DIR)/stages
	FLOW_HOME=$(FLOW_HOME) gatesyn tools/synth.tcl $(REL14_SYNTH_DIR) $< $(LANES) $(THREADS) constraints/cps_interp_func.sdc 2>&1 \
	    | tee $(REL14_SYNTH_DIR)/synth.log; test $${PIPESTATUS[0]} -eq 0
	@cat $(REL14_SYNTH_DIR)/cell_counts.txt

.PHONY: rel14-synth
rel14-synth: $(REL14_NETLIST)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
build/rel14/rel14.sha: FORCE
	$(call content_stamp,$(REL14_INPUTS),$(ORFS_REL14))

$(REL14_RESULTS)/5_route.odb: build/rel14/rel14.sha
	rm -rf $(addprefix $(REL14_DIR)/,results logs reports objects)
	mkdir -p $(REL14_RESULTS)
	cp $(SPARE_RESULTS)/6_final.odb $(REL14_RESULTS)/spare_final.odb
	cp $(SPARE_RESULTS)/6_final.sdc $(REL14_RESULTS)/spare_final.sdc
	cp $(SPARE_RESULTS)/6_final.sdc $(REL14_RESULTS)/5_1_grt.sdc
	cp $(SPARE_RESULTS)/scan_chains.txt $(REL14_RESULTS)/scan_chains.txt
	$(ORFS_REL14) run RUN_SCRIPT=flow/rel14/rate_cap_eco.tcl RUN_LOG_NAME_STEM=5_rate_cap
	test -s $(REL14_RESULTS)/5_3_fillcell.odb
	$(ORFS_REL14) do-5_route do-5_route.sdc

$(REL14_DEF): $(REL14_RESULTS)/5_route.odb
	$(ORFS_REL14) do-finish

$(REL14_RESULTS)/6_final.gds: $(REL14_DEF)
	$(ORFS_REL14) do-gds

# The spare build is brought up to date first.
.PHONY: rel14-layout
rel14-layout:
	$(MAKE) --no-print-directory spare-layout
	$(MAKE) --no-print-directory $(REL14_RESULTS)/6_final.gds
	@cat $(REL14_REPORTS)/rate_cap_ends.txt

# ----------------------------------------------------------------------------
# Equivalence of the routed netlist with the patched RTL
# ----------------------------------------------------------------------------
# The proof takes two steps. The patched RTL is proved equal to its own
# synthesis with that synthesis's stages as hints, as every layout's is.
# The routed netlist keeps the low-power synthesis's logic around the spare
# cells, which those stages do not lead to, so it is then proved equal to
# that synthesized netlist, from a reset of eight cycles. A direct proof
# from the RTL ran out of its 20 minutes (R18). The unused spares stay in
# the netlist.
REL14_EQ_DIR    = $(or $(realpath build),$(CURDIR)/build)/rel14/eqcheck
REL14_EQ_V      = $(REL14_RESULTS)/cps_interp_rel14_functional.v

$(REL14_EQ_V): $(REL14_DEF)
	ODB_FILE=$(REL14_RESULTS)/6_final.odb DEF_FILE=$(REL14_RESULTS)/cps_interp_rel14.def \
	    VERILOG_FILE=$(REL14_RESULTS)/cps_interp_rel14.v EQUIVALENCE_FILE=$@ $(LAYPNR) -exit flow/export.tcl

# $(1) is the checker's folder, $(2) the reference's options and sources,
# $(3) the netlist, $(4) the job and $(5) the hints or nothing.
define rel14_eqcheck
	rm -rf $(1) && mkdir -p $(1)/ref $(1)/net
	gatesyn ref --top cps_interp --threads $(THREADS) $(addprefix --lib ,$(EQ_LIBS)) -o $(1)/ref/cps_interp_ref.v $(2)
	cp $(3) $(1)/net/cps_interp_placed.v
	$(if $(5),cp -r $(5) $(1)/hints)
	sed -e "s|@LIBERTY@|$(subst $(space),$(comma)$(space),$(foreach lib,$(EQ_LIBS),'$(lib)'))|" \
	    -e "s|@THREADS@|$(THREADS)|" $(4) > $(1)/job.yaml
	cd $(1) && eqcheck --config job.yaml > eqcheck.log 2>&1; echo $$? > exit_status
	grep -m1 Verdict $(1)/eqcheck.log | cut -c1-240
endef

build/rel14/eqcheck.pass: $(REL14_EQ_V) $(REL14_NETLIST) tools/eqcheck.yaml tools/eqcheck_reset.yaml
	$(call rel14_eqcheck,$(REL14_EQ_DIR)/synthesis,-G LANES=$(LANES) $(REL14_RTL_FILES),$(REL14_NETLIST),tools/eqcheck.yaml,$(REL14_SYNTH_DIR)/stages)
	test "$$(cat $(REL14_EQ_DIR)/synthesis/exit_status)" -eq 0
	$(call rel14_eqcheck,$(REL14_EQ_DIR)/layout,--remove-port scan_out $(REL14_NETLIST),$(REL14_EQ_V),tools/eqcheck_reset.yaml,)
	test "$$(cat $(REL14_EQ_DIR)/layout/exit_status)" -eq 0
	touch $@

.PHONY: rel14-equivalence
rel14-equivalence: build/rel14/eqcheck.pass

# The spare build's netlist lacks the cap, so the second step must find it
# unequal to the patched synthesis.
.PHONY: rel14-equivalence-bad
rel14-equivalence-bad: $(SPARE_DEF) $(REL14_NETLIST)
	@mkdir -p $(REL14_DIR)/spare_build
	ODB_FILE=$(SPARE_RESULTS)/6_final.odb DEF_FILE=$(REL14_DIR)/spare_build/cps_interp.def \
	    VERILOG_FILE=$(REL14_DIR)/spare_build/cps_interp.v EQUIVALENCE_FILE=$(REL14_DIR)/spare_build/cps_interp_functional.v \
	    $(LAYPNR) -exit flow/export.tcl > $(REL14_DIR)/spare_build/export.log 2>&1
	$(call rel14_eqcheck,$(REL14_EQ_DIR)_bad,--remove-port scan_out $(REL14_NETLIST),$(REL14_DIR)/spare_build/cps_interp_functional.v,tools/eqcheck_reset.yaml,)
	test "$$(cat $(REL14_EQ_DIR)_bad/exit_status)" -eq 1
	grep -q 'Verdict: NOT-EQUIVALENT' $(REL14_EQ_DIR)_bad/eqcheck.log
	@echo "rel14-equivalence-bad: the spare build's netlist was found unequal to the patched synthesis, as expected"

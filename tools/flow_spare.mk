# ============================================================================
# flow_spare.mk : spare cell groups in the routed low-power layout
# ============================================================================

# The spare build reads the low-power results in build/lowpower and writes
# only under build/spare.
SPARE_DIR       = build/spare
SPARE_RESULTS   = $(SPARE_DIR)/results/asap7/cps_interp/base
SPARE_REPORTS   = $(SPARE_DIR)/reports/asap7/cps_interp/base
SPARE_DEF       = $(SPARE_RESULTS)/6_final.def
SPARE_INPUTS    = $(LOWPOWER_RESULTS)/6_final.def flow/spare/spare_layout.tcl flow/stage_report.tcl \
                  $(ECO_REPAIR_TCL) flow/lowpower/config.mk flow/config.mk flow/supply_rc.tcl flow/final_timing.tcl
ORFS_SPARE      = $(ORFS_LATE) DESIGN_CONFIG=flow/lowpower/config.mk WORK_HOME=$(SPARE_DIR) \
                  SYNTH_NETLIST_FILES=$(LOWPOWER_DIR)/synth/cps_interp.v

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
$(SPARE_DIR)/spare.sha: FORCE
	$(call content_stamp,$(SPARE_INPUTS),$(ORFS_SPARE))

$(SPARE_RESULTS)/5_route.odb: $(SPARE_DIR)/spare.sha
	rm -rf $(addprefix $(SPARE_DIR)/,results logs reports objects)
	mkdir -p $(SPARE_RESULTS)
	cp $(LOWPOWER_RESULTS)/6_final.odb $(SPARE_RESULTS)/1_3_final.odb
	cp $(LOWPOWER_RESULTS)/6_final.sdc $(SPARE_RESULTS)/1_3_final.sdc
	cp $(LOWPOWER_RESULTS)/6_final.sdc $(SPARE_RESULTS)/5_1_grt.sdc
	cp $(LOWPOWER_RESULTS)/scan_chains.txt $(SPARE_RESULTS)/1_3_scan_chains.txt
	$(ORFS_SPARE) run RUN_SCRIPT=flow/spare/spare_layout.tcl RUN_LOG_NAME_STEM=5_spare_layout \
	    ECO_REPAIR_TCL=$(ECO_REPAIR_TCL)
	test -s $(SPARE_RESULTS)/5_3_fillcell.odb
	$(ORFS_SPARE) do-5_route do-5_route.sdc

$(SPARE_DEF): $(SPARE_RESULTS)/5_route.odb
	$(ORFS_SPARE) do-finish

$(SPARE_RESULTS)/6_final.gds: $(SPARE_DEF)
	$(ORFS_SPARE) do-gds

# The low-power layout is brought up to date first, in its own settings.
.PHONY: spare-layout
spare-layout:
	$(MAKE) --no-print-directory lowpower-finish
	$(MAKE) --no-print-directory $(SPARE_RESULTS)/6_final.gds
	@cat $(SPARE_REPORTS)/spare_layout_summary.txt | head -8

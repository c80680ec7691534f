# ============================================================================
# flow.mk : synthesis, place and route, equivalence and early sign-off
# ============================================================================

FLOW_HOME     ?= /opt/orfs/flow
LANES         ?= 2
# Runs repeat exactly only at a fixed thread count: the freeze layout (R5)
# and its sign-off were built at four.
THREADS       ?= 4
RTL_LIST      ?= rtl/files.f
FLOW_CONFIG   ?= flow/config.mk
FUNC_SDC      ?= constraints/cps_interp_func.sdc
FLOW_DIR      ?= build/flow

SYNTH_DIR      = $(FLOW_DIR)/synth
RESULTS        = $(FLOW_DIR)/results/asap7/cps_interp/base
REPORTS        = $(FLOW_DIR)/reports/asap7/cps_interp/base
NETLIST        = $(SYNTH_DIR)/cps_interp.v
PLACED_DEF     = $(FLOW_DIR)/cps_interp_placed.def
PLACED_V       = $(FLOW_DIR)/cps_interp_placed.v
EQUIVALENCE_V  = $(FLOW_DIR)/cps_interp_placed_functional.v

LAYPNR        := $(shell command -v laypnr)
LIB_DIR        = $(FLOW_HOME)/platforms/asap7/lib/NLDM
MACROS         = fakeram7_256x32 fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64

RTL_FILES      = $(filter-out rtl/macros/%,$(shell sed -e 's|//.*||' -e 's|\#.*||' $(RTL_LIST)))

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stage depends on a stamp that holds the hash of its inputs. The stamp is
# rewritten, and the stage redone, only when that hash changes, so a touched
# but unchanged file costs nothing.
define content_stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(notdir $(basename $@)) changed"; fi
endef

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# The hand-off's view constraints are read by no stage.
FLOW_SDC       = $(sort $(filter-out %_views.sdc,$(wildcard constraints/*.sdc $(dir $(FUNC_SDC))*.sdc)))
SYNTH_INPUTS   = $(RTL_LIST) $(RTL_FILES) tools/synth.tcl constraints/cps_interp_common.sdc $(FUNC_SDC)

$(SYNTH_DIR)/synth.sha: FORCE
	$(call content_stamp,$(SYNTH_INPUTS),LANES=$(LANES) $(RTL_FILES))

$(NETLIST): $(SYNTH_DIR)/synth.sha
	@mkdir -p $(SYNTH_DIR)
	rm -rf $(SYNTH_DIR)/stages
	FLOW_HOME=$(FLOW_HOME) gatesyn tools/synth.tcl $(SYNTH_DIR) $(RTL_LIST) $(LANES) $(THREADS) $(FUNC_SDC) 2>&1 | tee $(SYNTH_DIR)/synth.log; test $${PIPESTATUS[0]} -eq 0
	@cat $(SYNTH_DIR)/cell_counts.txt

.PHONY: synth
synth: $(NETLIST)

# ----------------------------------------------------------------------------
# Floorplan and placement
# ----------------------------------------------------------------------------
# The platform sets DONT_USE_CELLS itself, so the list goes on the command
# line. DFFHQx4 has no scan twin, and the HB delay cells stay barred.
DONT_USE       = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQNx1* DHLx* DLLx*

ORFS           = env -u MAKEFLAGS -u MFLAGS $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                 DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_DIR) \
                 OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) \
                 SYNTH_NETLIST_FILES=$(NETLIST) DONT_USE_CELLS="$(DONT_USE)"

FLOW_HOOKS     = $(if $(filter-out flow/config.mk,$(FLOW_CONFIG)),$(wildcard $(dir $(FLOW_CONFIG))*.tcl))
FLOORPLAN_INPUTS = $(NETLIST) $(sort flow/config.mk $(FLOW_CONFIG)) $(FLOW_HOOKS) flow/setup_check.tcl flow/floorplan.tcl flow/pins.tcl \
                   flow/scan_swap.tcl flow/pdn.tcl flow/pdn_check.tcl flow/supply_rc.tcl $(FLOW_SDC) $(FLOW_EXTRA_INPUTS)
PLACE_INPUTS     = $(FLOW_DIR)/floorplan.sha flow/scan_stitch.tcl flow/scan_enable_tree.tcl \
                   flow/place_repair.tcl flow/place_check.tcl flow/export.tcl

$(FLOW_DIR)/floorplan.sha: $(NETLIST) FORCE
	$(call content_stamp,$(FLOORPLAN_INPUTS),$(ORFS))

# A name in the constraints that matches nothing is only a warning of the
# timer, so the log of the step that first reads them is searched for one.
# $(1) is the work folder, $(2) the constraints, $(3) further settings.
run_floorplan  = rm -rf $(addprefix $(1)/,results logs reports objects) && \
                 $(ORFS) WORK_HOME=$(1) SDC_FILE=$(2) $(3) do-yosys-canonicalize do-yosys do-1_synth && \
                 { ! grep -E '^\[WARNING STA-[0-9]+\] .*(not found|does nothing)' \
                       $(1)/logs/asap7/cps_interp/base/1_synth.log || \
                   { echo "constraints name objects that do not exist"; false; }; } && \
                 $(ORFS) WORK_HOME=$(1) SDC_FILE=$(2) $(3) do-floorplan

$(RESULTS)/2_floorplan.odb: $(FLOW_DIR)/floorplan.sha
	$(call run_floorplan,$(FLOW_DIR),$(FUNC_SDC))

.PHONY: floorplan
floorplan: $(RESULTS)/2_floorplan.odb

$(FLOW_DIR)/place.sha: $(FLOW_DIR)/floorplan.sha FORCE
	$(call content_stamp,$(PLACE_INPUTS))

$(RESULTS)/3_place.odb: $(FLOW_DIR)/place.sha $(RESULTS)/2_floorplan.odb
	$(ORFS) do-place

$(PLACED_DEF): $(RESULTS)/3_place.odb
	ODB_FILE=$< DEF_FILE=$@ VERILOG_FILE=$(PLACED_V) EQUIVALENCE_FILE=$(EQUIVALENCE_V) \
	    $(LAYPNR) -exit flow/export.tcl

.PHONY: place
place: $(PLACED_DEF)
	@cat $(REPORTS)/place_summary.txt

# ----------------------------------------------------------------------------
# Clock tree, routing and finish
# ----------------------------------------------------------------------------
# From the clock tree on, hold repair may use the HB delay cells, which the
# platform's *xp* pattern bars with the weak gates. The other xp sizes are
# therefore named one by one. The later setting wins on make's command line.
DONT_USE_LATE  = *x1p*_ASAP7* *xp2_ASAP7* *xp25_ASAP7* *xp33_ASAP7* *xp5_ASAP7* *xp75_ASAP7* \
                 INVxp67* NAND2xp67* NOR2xp67* AOI31xp67* OAI31xp67* \
                 SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQNx1* DHLx* DLLx*
ORFS_LATE      = $(ORFS) DONT_USE_CELLS="$(DONT_USE_LATE)"

CTS_INPUTS     = $(FLOW_DIR)/place.sha flow/cts_constraints.tcl flow/stage_report.tcl
GRT_INPUTS     = $(FLOW_DIR)/cts.sha flow/macro_pin_access.tcl flow/global_route_check.tcl
ROUTE_INPUTS   = $(FLOW_DIR)/grt.sha flow/route_check.tcl
ECO_REPAIR_TCL = tools/eco_repair.tcl
ECO_INPUTS     = $(FLOW_DIR)/route.sha flow/eco.tcl flow/stage_report.tcl $(ECO_REPAIR_TCL)
FINISH_INPUTS  = $(FLOW_DIR)/eco.sha flow/supply_rc.tcl flow/final_timing.tcl

$(FLOW_DIR)/cts.sha: $(FLOW_DIR)/place.sha FORCE
	$(call content_stamp,$(CTS_INPUTS),$(ORFS_LATE))

$(RESULTS)/4_cts.odb: $(FLOW_DIR)/cts.sha $(RESULTS)/3_place.odb
	$(ORFS_LATE) do-cts

.PHONY: cts
cts: $(RESULTS)/4_cts.odb
	@cat $(REPORTS)/cts_summary.txt

$(FLOW_DIR)/grt.sha: $(FLOW_DIR)/cts.sha FORCE
	$(call content_stamp,$(GRT_INPUTS))

$(RESULTS)/5_1_grt.odb: $(FLOW_DIR)/grt.sha $(RESULTS)/4_cts.odb
	$(ORFS_LATE) do-5_1_grt

.PHONY: grt
grt: $(RESULTS)/5_1_grt.odb
	@cat $(REPORTS)/grt_summary.txt

$(FLOW_DIR)/route.sha: $(FLOW_DIR)/grt.sha FORCE
	$(call content_stamp,$(ROUTE_INPUTS))

$(RESULTS)/5_2_route.odb: $(FLOW_DIR)/route.sha $(RESULTS)/5_1_grt.odb
	$(ORFS_LATE) do-5_2_route

.PHONY: route
route: $(RESULTS)/5_2_route.odb
	@cat $(REPORTS)/route_summary.txt

# The ECO repairs timing on extracted wires and lays the fill cells, in
# place of the stock fill step.
$(FLOW_DIR)/eco.sha: $(FLOW_DIR)/route.sha FORCE
	$(call content_stamp,$(ECO_INPUTS))

$(RESULTS)/5_route.odb: $(FLOW_DIR)/eco.sha $(RESULTS)/5_2_route.odb
	$(ORFS_LATE) run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=5_3_eco ECO_REPAIR_TCL=$(ECO_REPAIR_TCL)
	$(ORFS_LATE) do-5_route do-5_route.sdc

.PHONY: eco
eco: $(RESULTS)/5_route.odb
	@cat $(REPORTS)/eco_summary.txt

$(FLOW_DIR)/finish.sha: $(FLOW_DIR)/eco.sha FORCE
	$(call content_stamp,$(FINISH_INPUTS))

$(RESULTS)/6_final.def: $(FLOW_DIR)/finish.sha $(RESULTS)/5_route.odb
	$(ORFS_LATE) do-finish

.PHONY: finish
finish: $(RESULTS)/6_final.def
	@cat $(REPORTS)/final_summary.txt

# The layout merge runs in KLayout, from the final DEF and the cells' GDS.
$(RESULTS)/6_final.gds: $(RESULTS)/6_final.def
	$(ORFS_LATE) do-gds

.PHONY: gds
gds: $(RESULTS)/6_final.gds

# ----------------------------------------------------------------------------
# Equivalence of the placed netlist with the RTL
# ----------------------------------------------------------------------------
# The checker refuses paths through a symbolic link and inputs in its own
# folder, so it runs in the real build folder with its inputs one below.
EQ_DIR         = $(or $(realpath build),$(CURDIR)/build)$(patsubst build%,%,$(FLOW_DIR))/eqcheck
EQ_LIBS        = $(foreach vt,LVT RVT SLVT,$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                   $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
                 $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
comma         := ,
empty         :=
space         := $(empty) $(empty)

$(FLOW_DIR)/eqcheck.pass: $(PLACED_DEF) tools/eqcheck.yaml
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/ref $(EQ_DIR)/net
	gatesyn ref --top cps_interp -G LANES=$(LANES) --remove-port scan_out --threads $(THREADS) \
	    $(addprefix --lib ,$(EQ_LIBS)) -o $(EQ_DIR)/ref/cps_interp_ref.v $(RTL_FILES)
	cp $(EQUIVALENCE_V) $(EQ_DIR)/net/cps_interp_placed.v
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/hints
	sed -e "s|@LIBERTY@|$(subst $(space),$(comma)$(space),$(foreach lib,$(EQ_LIBS),'$(lib)'))|" \
	    -e "s|@THREADS@|$(THREADS)|" tools/eqcheck.yaml > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && eqcheck --config job.yaml 2>&1 | tee eqcheck.log; test $${PIPESTATUS[0]} -eq 0
	touch $@

.PHONY: equivalence
equivalence: $(FLOW_DIR)/eqcheck.pass

# ----------------------------------------------------------------------------
# Guards of the flow
# ----------------------------------------------------------------------------
# Each spoiled input must stop the flow before detailed placement ends, for
# its own reason: outputs without a budget, a port name that does not
# exist, a macro moved onto its neighbour, and macros cut off from the
# supply mesh.
GUARD_DIR      = $(FLOW_DIR)/guards
INLINE_COMMON  = sed -e '/^source constraints/r constraints/cps_interp_common.sdc' \
                     -e '/^source constraints/d' $(FUNC_SDC)

# $(1) is the case, $(2) the constraints, $(3) further settings, $(4) what
# its log must show.
define expect_stop
	! { $(call run_floorplan,$(GUARD_DIR)/$(1),$(2),$(3)) && \
	    $(ORFS) WORK_HOME=$(GUARD_DIR)/$(1) SDC_FILE=$(2) $(3) do-place; } > $(GUARD_DIR)/$(1).log 2>&1
	grep -q -e $(4) $(GUARD_DIR)/$(1).log
	@echo "check-flow-guards: $(1) stopped the flow"
endef

.PHONY: check-flow-guards
check-flow-guards: $(NETLIST)
	rm -rf $(GUARD_DIR) && mkdir -p $(GUARD_DIR)
	$(INLINE_COMMON) | grep -v 'quad_outputs$$' > $(GUARD_DIR)/unconstrained.sdc
	{ $(INLINE_COMMON); echo 'set_input_delay 0 -clock clk [get_ports tile_last]'; } > $(GUARD_DIR)/unmatched.sdc
	printf '%s\n' 'source flow/floorplan.tcl' \
	    'set moved [[ord::get_db_block] findInst u_coeff4.u_macro]' \
	    'lassign [$$moved getLocation] x y' '$$moved setPlacementStatus PLACED' \
	    '$$moved setLocation [expr {$$x - 2000}] $$y' '$$moved setPlacementStatus FIRM' > $(GUARD_DIR)/overlap.tcl
	grep -v 'layers {M7 M8}' flow/pdn.tcl > $(GUARD_DIR)/open_supply.tcl
	$(call expect_stop,unconstrained,$(GUARD_DIR)/unconstrained.sdc,,'output ports missing set_output_delay')
	$(call expect_stop,unmatched,$(GUARD_DIR)/unmatched.sdc,,"port 'tile_last' not found")
	$(call expect_stop,overlap,$(FUNC_SDC),POST_FLOORPLAN_TCL=$(GUARD_DIR)/overlap.tcl,'u_coeff4.u_macro overlaps')
	$(call expect_stop,open_supply,$(FUNC_SDC),PDN_TCL=$(GUARD_DIR)/open_supply.tcl,'Check connectivity failed')

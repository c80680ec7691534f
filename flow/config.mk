# ============================================================================
# config.mk : flow settings for cps_interp on ASAP7
# ============================================================================

export DESIGN_NAME                    = cps_interp
export DESIGN_NICKNAME                = cps_interp
export PLATFORM                       = asap7

# ----------------------------------------------------------------------------
# Netlist, constraints and views
# ----------------------------------------------------------------------------
export SDC_FILE                       = constraints/cps_interp_func.sdc

MACROS                                = fakeram7_256x32 fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64
export ADDITIONAL_LEFS                = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS                = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# LVT gives the flops, clock buffers, ties and fill.
export ASAP7_USE_VT                   = LVT RVT SLVT
export CORNER                         = WC
export CORNERS                        = slow fast
export SLOW_LIB_FILES                 = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES                 = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The outline is fixed at RTL freeze from the routed area of the first full
# pass: 16,077 um2 of cells and 7,771 um2 of macros over 0.53 give 44,997 um2.
# At 1.5:1 that is a core of 4811 sites by 641 rows (259.794 x 173.07 um),
# inside a 1.08 um margin.
export DIE_AREA                       = 0 0 261.954 175.23
export CORE_AREA                      = 1.08 1.08 260.874 174.15

export PRE_FLOORPLAN_TCL              = flow/setup_check.tcl
export POST_FLOORPLAN_TCL             = flow/floorplan.tcl
export IO_CONSTRAINTS                 = flow/pins.tcl
export PRE_MACRO_PLACE_TCL            = flow/scan_swap.tcl
export PDN_TCL                        = flow/pdn.tcl
export POST_PDN_TCL                   = flow/pdn_check.tcl

export MACRO_ROWS_HALO_X              = 1
export MACRO_ROWS_HALO_Y              = 1

# Core M5 straps at half the grid's pitch, and each group of macro columns
# moved by whole sites until its channels' edges lie closest to a strap.
# The rows' 0.018 um rails drop about 1.5 mV per um between a strap and the
# clock buffers at a channel's edge, which the block's side of the top's
# share does not allow at the 5.4 um pitch.
export CORE_M5_PITCH                  = 2.7
export FLOORPLAN_STRAP_ALIGN          = 1

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY                  = 0.62
export GPL_TIMING_DRIVEN              = 1
export GPL_ROUTABILITY_DRIVEN         = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL  = flow/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL          = flow/scan_enable_tree.tcl
export POST_RESIZE_TCL                = flow/place_repair.tcl
export POST_DETAIL_PLACE_TCL          = flow/place_check.tcl

# The flow's own repairs swap to SLVT freely, which took it past the 28%
# ceiling. They keep to sizes and buffers, and place_repair.tcl alone adds
# SLVT within that ceiling.
export SKIP_VT_SWAP                   = 1

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Port budgets follow the tree, so the constraints are read again after it
# and timing is repaired there rather than inside the tree step.
export SKIP_CTS_REPAIR_TIMING         = 1
export POST_CTS_TCL                   = flow/cts_constraints.tcl
export CPS_SDC                        = $(SDC_FILE)
export CPS_BIST_SDC                   = constraints/cps_interp_bist.sdc

# The tree builder picks RVT buffers, which gave 345 to 372 ps of insertion
# delay at SS. SLVT buffers give 220 to 250 ps, and the smaller derated
# latency cut hold repair at FF by a third.
export CTS_BUF_LIST                   = BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL

# Hold repair, here and at global route, at SS and FF. From a margin of 0
# up, repair also pads ends that already meet. At global route 5 ps took
# 1,897 buffers for 133 failing ends, while -1 ps (in ps, as the libraries)
# took 391 and still left +4.9 ps at FF.
export HOLD_SLACK_MARGIN              = -1

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# M8 and M9 carry only the supply mesh.
export MIN_ROUTING_LAYER              = M2
export MAX_ROUTING_LAYER              = M7

export PRE_GLOBAL_ROUTE_TCL           = flow/macro_pin_access.tcl
export POST_GLOBAL_ROUTE_TCL          = flow/global_route_check.tcl
export POST_DETAIL_ROUTE_TCL          = flow/route_check.tcl

# ----------------------------------------------------------------------------
# ECO on the routed block
# ----------------------------------------------------------------------------
# A top that times the block flat reads hold inside it a few ps worse than
# the block alone, so sign-off must read 10 ps at FF (Integration Notes,
# section 4). At 13 ps sign-off read 10.5 ps or more inside the block; 15 ps
# gave 2 ps more for 3,900 more buffers.
export ECO_HOLD_MARGIN                = 13

# ----------------------------------------------------------------------------
# Final report and GDS
# ----------------------------------------------------------------------------
export PRE_FINAL_REPORT_TCL           = flow/supply_rc.tcl
export POST_FINAL_REPORT_TCL          = flow/final_timing.tcl

# No macro has a layout. The register files would stop the merge under the
# platform's pattern, which names only the fakerams.
export GDS_ALLOW_EMPTY                = fake.*

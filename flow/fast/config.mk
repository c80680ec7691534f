# ============================================================================
# config.mk : flow settings of the 1.2 GHz grade
# ============================================================================

# The grade keeps the outline, pins, floorplan and flow of the 1.06 GHz
# grade and changes what is set below.
include flow/config.mk

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The core M5 straps and the macros stay as in the grade's signed-off layout.
export CORE_M5_PITCH                  = 5.4
export FLOORPLAN_STRAP_ALIGN          = 0

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
export SDC_FILE                       = constraints/fast/cps_interp_func.sdc
export CPS_BIST_SDC                   = constraints/fast/cps_interp_bist.sdc

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export POST_RESIZE_TCL                = flow/fast/place_repair.tcl

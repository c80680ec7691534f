# ============================================================================
# config.mk : flow settings of the 1.2 GHz grade
# ============================================================================

# The grade keeps the outline, pins, floorplan and flow of the 1.06 GHz
# grade and changes what is set below.
include flow/config.mk

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
export SDC_FILE                       = constraints/fast/cps_interp_func.sdc
export CPS_BIST_SDC                   = constraints/fast/cps_interp_bist.sdc

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export POST_RESIZE_TCL                = flow/fast/place_repair.tcl

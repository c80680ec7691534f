# ============================================================================
# config.mk : flow settings of the low-power build
# ============================================================================

# The low-power build keeps the outline, pins, floorplan, constraints and
# flow of release 1.0 and changes what is set below.
include flow/config.mk

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
export POST_FLOORPLAN_TCL             = flow/lowpower/floorplan.tcl

# The core M5 straps and the macros stay as in the build's signed-off layout.
export CORE_M5_PITCH                  = 5.4
export FLOORPLAN_STRAP_ALIGN          = 0

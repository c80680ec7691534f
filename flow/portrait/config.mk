# ============================================================================
# config.mk : flow settings of the portrait build
# ============================================================================

# Release 1.4's function laid out anew on a portrait outline. The low-power
# build's settings hold, with the macro clock gates kept out of repair, and
# what differs is set below.
include flow/lowpower/config.mk

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# 24,433 um2 of routed cells, taps and macros (release 1.4) over 0.53 give
# 46,100 um2 of core. At 1:1.53 that is 3205 sites by 987 rows
# (173.07 x 266.49 um), inside the 1.08 um margin of release 1.0.
export DIE_AREA                       = 0 0 175.23 268.65
export CORE_AREA                      = 1.08 1.08 174.15 267.57
export FLOORPLAN_ARRANGEMENT          = portrait

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# The spare groups are placed with the design, after global placement and
# before the scan enable tree, so that the tree and the chains take them.
export POST_GLOBAL_PLACE_TCL          = flow/portrait/spare_groups.tcl

# ----------------------------------------------------------------------------
# ECO on the routed block
# ----------------------------------------------------------------------------
# Sign-off read the decoder's write data into u_coeff0 at 7.2 ps of hold at
# FF where the routed repair had left 13 ps, so the macro inputs get 5 ps
# more.
export ECO_MACRO_HOLD_EXTRA           = 5

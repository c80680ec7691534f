# ============================================================================
# cps_interp_shift.sdc : scan shift, 1.2 GHz grade
# ============================================================================

# Shift stays at 250 MHz in both grades.
source constraints/cps_interp_shift.sdc

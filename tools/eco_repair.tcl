# ============================================================================
# eco_repair.tcl : routed timing repair command of laypnr
# ============================================================================

# flow/eco.tcl calls this once for each set of constraints. Without
# -hold_missed_only the repair also pads every end that meets the margin:
# 1,465 buffers for three ends under 3 ps.
proc eco_repair_timing {extract_args} {
    repair_routed_timing -hold_margin $::env(ECO_HOLD_MARGIN) -extract_args $extract_args \
        -repair_args {-skip_vt_swap} -hold_args {-hold_missed_only}
}

# ============================================================================
# cps_interp_views.sdc : functional constraints for the timing views
# ============================================================================

# Some timing model writers count the clock port's driving cell into every
# arc (OpenROAD's added 21 ps of clock to output at SS on this block), so the
# func constraints are read with set_driving_cell turned into a no-op. The
# top's own drivers then come in through the views' slew tables.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}

source constraints/cps_interp_func.sdc

rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell

# ============================================================================
# cps_interp_views.sdc : constraints of one mode for the timing views
# ============================================================================

# The mode is func, shift or bist, from ::views_mode (func when unset), and
# its constraints are read from ::views_dir (constraints when unset).
set views_mode [expr {[info exists ::views_mode] ? $::views_mode : "func"}]
set views_dir  [expr {[info exists ::views_dir] ? $::views_dir : "constraints"}]
if {$views_mode ni {func shift bist}} {
    error "cps_interp_views.sdc: no mode $views_mode"
}

# Some timing model writers count the clock port's driving cell into every
# arc (OpenROAD's added 21 ps of clock to output at SS on this block), so the
# mode's constraints are read with set_driving_cell turned into a no-op. The
# top's own drivers then come in through the views' slew tables.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}

source $views_dir/cps_interp_$views_mode.sdc

rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell

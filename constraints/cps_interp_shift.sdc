# ============================================================================
# cps_interp_shift.sdc : scan shift constraints
# ============================================================================

set period        4000
set tile_budget   [expr {$period / 2.0}]
set setup_budget  [expr {$period / 2.0}]
set quad_budget   [expr {$period / 2.0}]

# In shift the chains are enabled and test mode opens every clock gate, while
# the BIST controllers stay idle.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports bist_en]

source constraints/cps_interp_common.sdc

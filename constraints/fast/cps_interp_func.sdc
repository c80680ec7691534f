# ============================================================================
# cps_interp_func.sdc : functional mode, 1.2 GHz grade
# ============================================================================

# The links keep the budgets of the 1.06 GHz grade in ps, because the
# neighbours and the setup stream's route do not shrink with the clock.
set period        833
set tile_budget   380
set setup_budget  470
set quad_budget   425

# Functional operation holds every test control low, which removes the scan
# shift paths and the BIST multiplexers from timing.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports bist_en]

source constraints/cps_interp_common.sdc

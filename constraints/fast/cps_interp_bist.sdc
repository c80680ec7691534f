# ============================================================================
# cps_interp_bist.sdc : memory BIST, 1.2 GHz grade
# ============================================================================

set period        833
set tile_budget   380
set setup_budget  470
set quad_budget   425

# The BIST controllers own the memories at the core clock, with scan off.
set_case_analysis 1 [get_ports bist_en]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/cps_interp_common.sdc

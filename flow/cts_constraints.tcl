# ============================================================================
# cts_constraints.tcl : port budgets against the built clock tree
# ============================================================================

# The budgets count from the mean arrival at the registers, which exists
# only now, so the constraints are read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(CPS_SDC)

estimate_parasitics -placement
repair_timing_helper
detailed_placement

estimate_parasitics -placement
set report_stage cts
source flow/stage_report.tcl

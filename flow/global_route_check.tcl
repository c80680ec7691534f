# ============================================================================
# global_route_check.tcl : summary after global route and its repair
# ============================================================================

set report_stage grt
source flow/stage_report.tcl

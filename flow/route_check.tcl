# ============================================================================
# route_check.tcl : router violations and summary after detailed route
# ============================================================================

# The router leaves its markers in the report named by the flow. Each
# marker starts with a line of its own.
set markers 0
set channel [open $::env(REPORTS_DIR)/5_route_drc.rpt]
while {[gets $channel line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
        incr markers
    }
}
close $channel

# Timing from the global routes, since extraction here would drop the
# router's patches before the database is written.
estimate_parasitics -global_routing
set report_stage route
source flow/stage_report.tcl

set summary [open $::env(REPORTS_DIR)/route_summary.txt a]
puts $summary [format "%-22s %d" router_violations $markers]
close $summary

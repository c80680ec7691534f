# ============================================================================
# setup_check.tcl : stop the flow on gaps in the constraints
# ============================================================================

set report $::env(REPORTS_DIR)/check_setup_floorplan.txt
check_setup -verbose > $report

# Only the check's own findings count, not library notes read on the way.
set channel [open $report]
set found [lsearch -all -inline -regexp [split [read $channel] "\n"] {^(Warning|Error):}]
close $channel
if {[llength $found]} {
    puts [join $found "\n"]
    error "check_setup found gaps in the constraints, listed in $report"
}

# ============================================================================
# final_timing.tcl : extracted timing of the final layout at SS and FF
# ============================================================================

# The stock report reads the SPEF once for all corners, which left hold at
# FF a few ps off the sign-off figure. Each corner reads it on its own.
foreach scene {slow fast} {
    read_spef -corner $scene $::env(RESULTS_DIR)/6_final.spef
}

# Budgets from the final tree, as sign-off takes them
set ::clock_tree_built 1
read_sdc $::env(CPS_SDC)

set report_stage final
source flow/stage_report.tcl

report_checks -path_delay max -scene slow -group_path_count 20 -format end \
    > $::env(REPORTS_DIR)/final_setup_slow.rpt
foreach scene {slow fast} {
    report_checks -path_delay min -scene $scene -group_path_count 20 -format end \
        > $::env(REPORTS_DIR)/final_hold_$scene.rpt
}

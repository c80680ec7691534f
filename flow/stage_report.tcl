# ============================================================================
# stage_report.tcl : cells, slack and skew after a stage
# ============================================================================
# The hook that sources this sets report_stage, which names the file.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
# Counted as sign-off's placed_cells: no taps, fill or decap, and no macros.
set cells       0
set hold_cells  0
set clock_cells 0
set slvt_cells  0
set used_area   0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[regexp {^(FILLER|DECAP)} $name]} {
        continue
    }
    set used_area [expr {$used_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master getType] eq "BLOCK" || [string match TAPCELL* $name]} {
        continue
    }
    incr cells
    if {[string match hold* [$inst getName]]} {
        incr hold_cells
    }
    if {[regexp {^clk(buf|inv|load)} [$inst getName]]} {
        incr clock_cells
    }
    if {[string match *_ASAP7_75t_SL $name]} {
        incr slvt_cells
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

# ----------------------------------------------------------------------------
# Clock arrival at the registers
# ----------------------------------------------------------------------------
# Midway between early and late, as the port budgets count it, without
# macros and clock gates. Stages after the tree read the flow's own SDC,
# which does not load these procs.
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
set spread {}
dict for {scene pins} [::clock_arrival::sinks clk] {
    set times [dict values $pins]
    dict set spread $scene [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
set summary [open $::env(REPORTS_DIR)/${report_stage}_summary.txt w]
puts $summary [format "%-22s %d" cells $cells]
puts $summary [format "%-22s %d" hold_cells $hold_cells]
puts $summary [format "%-22s %d" clock_cells $clock_cells]
puts $summary [format "%-22s %.1f%%" slvt_share [expr {100.0 * $slvt_cells / $cells}]]
puts $summary [format "%-22s %.1f%%" utilization [expr {100.0 * $used_area / $core_area}]]
foreach scene {slow fast} {
    puts $summary [format "%-22s %.1f" setup_wns_${scene}_ps [sta::worst_slack -max -scene $scene]]
    puts $summary [format "%-22s %.1f" setup_tns_${scene}_ps [sta::total_negative_slack -max -scene $scene]]
    puts $summary [format "%-22s %.1f" hold_wns_${scene}_ps [sta::worst_slack -min -scene $scene]]
    puts $summary [format "%-22s %.1f" hold_tns_${scene}_ps [sta::total_negative_slack -min -scene $scene]]
    if {[dict exists $spread $scene]} {
        lassign [dict get $spread $scene] early late
        puts $summary [format "%-22s %.1f to %.1f" latency_${scene}_ps $early $late]
        puts $summary [format "%-22s %.1f" skew_${scene}_ps [expr {$late - $early}]]
    }
}
close $summary

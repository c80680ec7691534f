# ============================================================================
# place_check.tcl : legality, supply and constraint checks after placement
# ============================================================================

set report_dir $::env(REPORTS_DIR)

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------
check_placement -verbose -report_file_name $report_dir/check_placement.rpt

# ----------------------------------------------------------------------------
# Supply connectivity
# ----------------------------------------------------------------------------
global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $report_dir/check_power_grid_$net.rpt
}

# ----------------------------------------------------------------------------
# Constraints on the stitched netlist
# ----------------------------------------------------------------------------
check_setup -verbose > $report_dir/check_setup_place.txt
set channel [open $report_dir/check_setup_place.txt]
set found [lsearch -all -inline -regexp [split [read $channel] "\n"] {^(Warning|Error):}]
close $channel
if {[llength $found]} {
    puts [join $found "\n"]
    error "check_setup found gaps in the constraints after placement"
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set cells 0
set area  0.0
set flavours {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master getType] eq "BLOCK" || [string match TAPCELL* [$master getName]]} {
        continue
    }
    incr cells
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
        dict incr flavours $flavour
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set summary [open $report_dir/place_summary.txt w]
puts $summary "cells_placed       $cells"
dict for {flavour count} $flavours {
    puts $summary [format "cells_%-12s %d (%.1f%%)" $flavour $count [expr {100.0 * $count / $cells}]]
}
puts $summary [format "utilization        %.1f%%" [expr {100.0 * $area / $core_area}]]
puts $summary "wns_ps             [format %.1f [sta::worst_slack -max]]"
puts $summary "tns_ps             [format %.1f [sta::total_negative_slack -max]]"
close $summary

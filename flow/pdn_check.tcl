# ============================================================================
# pdn_check.tcl : supply connectivity and IR estimate at the floorplan
# ============================================================================

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

# ----------------------------------------------------------------------------
# IR estimate with the macros active
# ----------------------------------------------------------------------------
source flow/supply_rc.tcl

# Each macro draws its specified power plus the 2.85 mW that its Liberty
# charges per clock pin at 1.06 GHz (two pins on a register file). The
# logic is not placed yet. The drop is taken at the typical 0.7 V.
set macro_mw {
    fakeram_256x64      2.5
    fakeram7_256x32     1.5
    fakeregfile_64x64   1.5
    fakeregfile_128x64  1.5
}
set total_mw 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $macro_mw $master]} {
        set clocks [llength [lsearch -all -regexp [lmap pin [[$inst getMaster] getMTerms] { $pin getName }] {^[rw]?clk$}]]
        set power [expr {[dict get $macro_mw $master] + 2.85 * $clocks}]
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {$power * 1e-3}]
        set total_mw [expr {$total_mw + $power}]
    }
}
puts "pdn_check: macro power [format %.1f $total_mw] mW"

set supply 0.7
set_pdnsim_net_voltage -net VDD -voltage $supply -corner slow

set report_dir $::env(REPORTS_DIR)
set summary [open $report_dir/ir_floorplan.txt w]
foreach net {VDD VSS} nominal [list $supply 0.0] {
    set file $report_dir/ir_floorplan_$net.csv
    analyze_power_grid -net $net -corner slow -voltage_file $file

    # Worst drop over all pins, from the voltage file
    set channel [open $file]
    gets $channel
    set worst 0.0
    while {[gets $channel line] >= 0} {
        set drop [expr {abs($nominal - [lindex [split $line ,] end])}]
        set worst [expr {max($worst, $drop)}]
    }
    close $channel
    puts $summary [format "%-4s worst drop %.1f mV, %.2f%% of %.2f V, macros %.1f mW" \
        $net [expr {$worst * 1e3}] [expr {100 * $worst / $supply}] $supply $total_mw]
}
close $summary

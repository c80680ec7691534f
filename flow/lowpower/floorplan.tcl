# ============================================================================
# floorplan.tcl : macro placement and macro clock gates
# ============================================================================

source flow/floorplan.tcl

# ----------------------------------------------------------------------------
# Macro clock gates
# ----------------------------------------------------------------------------
# Repair must neither size nor buffer the gate of a macro clock pin: its
# drive was chosen for that pin, and the tree counts its delay.
set macro_gates {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^u_\w+\.u_(read_|write_)?clock_gate\.u_icg$} [$inst getName]]} {
        lappend macro_gates $inst
    }
}
if {[llength $macro_gates] != 31} {
    error "expected 31 macro clock gates, found [llength $macro_gates]"
}
foreach inst $macro_gates {
    $inst setDoNotTouch 1
}
puts "macro clock gates kept out of repair: [llength $macro_gates]"

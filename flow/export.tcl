# ============================================================================
# export.tcl : placed design as DEF and as netlists
# ============================================================================

read_db $::env(ODB_FILE)
write_def $::env(DEF_FILE)
write_verilog -remove_cells {TAPCELL*} $::env(VERILOG_FILE)

# The equivalence check compares functional mode only, so its copy of the
# netlist has no scan outputs, as the RTL reference has none.
set block [ord::get_db_block]
foreach port [$block getBTerms] {
    if {[string match scan_out* [$port getName]]} {
        odb::dbBTerm_destroy $port
    }
}
write_verilog -remove_cells {TAPCELL*} $::env(EQUIVALENCE_FILE)

# ============================================================================
# eco_netlist.tcl : netlist update command of laypnr
# ============================================================================

# flow/eco_layout.tcl calls this once, on the routed release database. The
# update keeps every cell that still serves, the clock tree and the repair
# buffers among them, and adds the rest near its loads without legalizing.
# It removes the wires of the nets it changes.
proc eco_update_netlist {netlist} {
    set changed [update_netlist $netlist]
    puts "eco_update_netlist: $changed nets with other pins"
}

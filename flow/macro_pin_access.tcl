# ============================================================================
# macro_pin_access.tcl : M5 kept off the macros' pin edges
# ============================================================================

# Where an M5 track crosses a macro pin, the router reached the pin by a via
# from M5, and the via's M4 pad met the macro's own supply and blockage
# shapes. That left 1,021 of its 1,093 markers, all on the east staging
# column, whose nets leave over the macro. An M5 blockage along each pin
# edge leaves the pins to M4 wires from the channel.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set m5    [[ord::get_db_tech] findLayer M5]
set depth [expr {round(0.1 * $dbu)}]

set edges 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] in {R0 MX}} {
        set x1 [$box xMin]
        set x2 [expr {[$box xMin] + $depth}]
    } else {
        set x1 [expr {[$box xMax] - $depth}]
        set x2 [$box xMax]
    }
    odb::dbObstruction_create $block $m5 $x1 [$box yMin] $x2 [$box yMax]
    incr edges
}
puts "macro_pin_access: M5 blocked along $edges macro pin edges"

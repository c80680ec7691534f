# ============================================================================
# place_repair.tcl : port buffers, then the 1.0 placement repair
# ============================================================================

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# At 833 ps the timing-driven placement rebuffered quad_ready and the repair
# then dropped its port buffer, which sign-off rejects. A port whose net
# reaches a cell other than a buffer gets one back here, held fixed, so that
# no later repair takes it out again. The scan and test ports are stitched
# after the stock port buffers and stay as in 1.0.
set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set mended {}

foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set port [$bterm getName]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [regexp {^(clk|test_mode|scan_)} $port]} {
        continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
        if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
            set bare 1
        }
    }
    if {!$bare} {
        continue
    }

    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + 2 * $micron), [$core xMax] - 2 * $micron)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + 2 * $micron), [$core yMax] - 2 * $micron)}]
    set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [$net getName] \
                    -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
                    -buffer_name port_buffer]
    set_dont_touch $buffer
    lappend mended $port
}
puts "place_repair: [llength $mended] ports buffered again: $mended"

source flow/place_repair.tcl

# ============================================================================
# cell_budget.tcl : cells of one stage database by kind
# ============================================================================

# Counted as sign-off's placed_cells: no taps, fill, decap or macros.
read_db $::env(ODB_FILE)
set counts [dict create cells 0 spares 0 clock 0 hold 0 scan_en 0]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]] || [$master getType] eq "BLOCK"} {
        continue
    }
    set name [$inst getName]
    dict incr counts cells
    if {[string match spare_* $name]} {
        dict incr counts spares
    } elseif {[regexp {^clk(buf|inv|load)} $name]} {
        dict incr counts clock
    } elseif {[string match hold* $name]} {
        dict incr counts hold
    } elseif {[string match scan_en_* $name]} {
        dict incr counts scan_en
    }
}

set line [open $::env(REPORT_FILE) a]
puts $line [format "%-18s %8d %8d %8d %8d %8d" $::env(STAGE) {*}[dict values $counts]]
close $line

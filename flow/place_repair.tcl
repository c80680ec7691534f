# ============================================================================
# place_repair.tcl : setup repair and SLVT budget before detailed placement
# ============================================================================

set slvt_limit 0.27

estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose

# ----------------------------------------------------------------------------
# SLVT budget
# ----------------------------------------------------------------------------
# Repair picks SLVT wherever it is faster and took it to half the cells,
# against a ceiling of 28%. The SLVT cells with the most slack go back to
# LVT until the share is under the limit, and a last repair without SLVT
# mends what that cost.
set block [ord::get_db_block]
set db    [ord::get_db]
set cells 0
set slvt  {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match TAPCELL* $name] || ![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
        continue
    }
    incr cells
    if {$flavour ne "SL"} {
        continue
    }
    set slack 1e9
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal]} {
            set value [get_property [get_pins [$inst getName]/[[$pin getMTerm] getName]] slack_max]
            if {$value ne "INF" && $value < $slack} {
                set slack $value
            }
        }
    }
    lappend slvt [list $inst $slack]
}

set excess [expr {[llength $slvt] - int($slvt_limit * $cells)}]
set swapped 0
foreach entry [lsort -real -decreasing -index 1 $slvt] {
    if {$swapped >= $excess} {
        break
    }
    set inst [lindex $entry 0]
    regsub {_SL$} [[$inst getMaster] getName] {_L} twin
    set master [$db findMaster $twin]
    if {$master ne "NULL" && [$inst swapMaster $master]} {
        incr swapped
    }
}
puts "place_repair: [llength $slvt] of $cells cells in SLVT, $swapped moved to LVT"

set_dont_use *_ASAP7_75t_SL
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -skip_vt_swap -verbose
report_tns
report_wns

# ============================================================================
# pins.tcl : port placement by interface and edge
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_w [expr {double([$die dx]) / $dbu}]
set die_h [expr {double([$die dy]) / $dbu}]

# Ports in reading order: handshake first, then the bus from bit 0.
proc ports_in_order {args} {
    set names {}
    foreach pattern $args {
        set found [lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]]
        if {![llength $found]} {
            error "no port matches $pattern"
        }
        lappend names {*}$found
    }
    return $names
}

# Spreads the ports evenly from start to end along one edge.
proc place_along {names edge layer start end} {
    set block [ord::get_db_block]
    set die_w [expr {double([[$block getDieArea] dx]) / [$block getDbUnitsPerMicron]}]
    set die_h [expr {double([[$block getDieArea] dy]) / [$block getDbUnitsPerMicron]}]
    set count [llength $names]
    set step [expr {$count > 1 ? ($end - $start) / ($count - 1) : 0.0}]
    set position $start
    foreach name $names {
        switch $edge {
            west  { set location [list 0.0 $position] }
            east  { set location [list $die_w $position] }
            south { set location [list $position 0.0] }
            north { set location [list $position $die_h] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        set position [expr {$position + $step}]
    }
}

# ----------------------------------------------------------------------------
# Links
# ----------------------------------------------------------------------------
# Signal pins stay on M4 and M5, under the M8 and M9 supply mesh.
place_along [ports_in_order tile_valid tile_ready tile_data*] \
    west M4 2.0 [expr {$die_h - 2.0}]
place_along [ports_in_order setup_valid setup_ready setup_data*] \
    north M5 6.0 [expr {$die_w - 6.0}]
place_along [ports_in_order quad_valid quad_ready quad_data*] \
    east M4 2.0 [expr {$die_h - 2.0}]

# ----------------------------------------------------------------------------
# Clock, reset, scan and BIST on the south edge
# ----------------------------------------------------------------------------
# The clock sits in the middle, with the controls and scan inputs to its west
# and the scan and BIST outputs to its east.
set centre [expr {$die_w / 2}]
set pitch  2.0

place_pin -pin_name clk -layer M5 -location [list $centre 0.0] -force_to_die_boundary

set west_side [ports_in_order rst_n test_mode scan_en bist_en scan_in*]
set start [expr {$centre - $pitch * [llength $west_side]}]
place_along $west_side south M5 $start [expr {$centre - $pitch}]

set east_side [ports_in_order scan_out* bist_done bist_fail*]
set end [expr {$centre + $pitch * [llength $east_side]}]
place_along $east_side south M5 [expr {$centre + $pitch}] $end

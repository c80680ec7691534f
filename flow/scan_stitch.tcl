# ============================================================================
# scan_stitch.tcl : sixteen scan chains stitched by location
# ============================================================================

set block [ord::get_db_block]
set chain_count 16

# Pins are placed in the floorplan, so the flow skips its first global
# placement. The chains need locations, so it is run here.
set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
if {$unplaced > 0} {
    global_placement -density [place_density_with_lb_addon] \
        -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
        -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

# ----------------------------------------------------------------------------
# Flops by clock branch and place
# ----------------------------------------------------------------------------
# A link between two clock gates' branches sees their whole skew and the
# derates of both, and needed a hold buffer one time in four at FF. Each
# branch is therefore stitched in one run, in the order of a Hilbert curve
# over the core, and the branches follow each other by their centres. The
# long list is then cut into equal chains, whose ends are routed to the
# scan pins.
proc hilbert_index {x y order} {
    set index 0
    for {set size [expr {1 << ($order - 1)}]} {$size > 0} {set size [expr {$size >> 1}]} {
        set right [expr {($x & $size) > 0}]
        set upper [expr {($y & $size) > 0}]
        incr index [expr {$size * $size * ((3 * $right) ^ $upper)}]
        if {!$upper} {
            if {$right} {
                set x [expr {$size - 1 - ($x & ($size - 1))}]
                set y [expr {$size - 1 - ($y & ($size - 1))}]
            }
            lassign [list $y $x] x y
        }
    }
    return $index
}

# Cells of about 0.27 x 0.18 um, on a curve of order 10
set core [$block getCoreArea]
set grid [list [$core xMin] [$core yMin] [expr {[$core dx] / 1024.0}] [expr {[$core dy] / 1024.0}]]

proc curve_position {x y grid} {
    lassign $grid x0 y0 cell_x cell_y
    set column [expr {min(1023, max(0, int(($x - $x0) / $cell_x)))}]
    set row    [expr {min(1023, max(0, int(($y - $y0) / $cell_y)))}]
    hilbert_index $column $row 10
}

set branches [dict create]
set flop_count 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    set clock_net [[$inst findITerm CLK] getNet]
    dict lappend branches [$clock_net getName] [list $inst [curve_position $x $y $grid] $x $y]
    incr flop_count
}
if {$flop_count < $chain_count} {
    error "only $flop_count scan flops"
}

set ranked {}
dict for {branch members} $branches {
    set sum_x 0.0
    set sum_y 0.0
    foreach member $members {
        set sum_x [expr {$sum_x + [lindex $member 2]}]
        set sum_y [expr {$sum_y + [lindex $member 3]}]
    }
    set count [llength $members]
    lappend ranked [list $branch [curve_position [expr {$sum_x / $count}] [expr {$sum_y / $count}] $grid]]
}
set flops {}
foreach entry [lsort -integer -index 1 $ranked] {
    foreach member [lsort -integer -index 1 [dict get $branches [lindex $entry 0]]] {
        lappend flops [lindex $member 0]
    }
}

set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $flop_count / $chain_count}]
    set last  [expr {($chain + 1) * $flop_count / $chain_count - 1}]
    set order [lrange $flops $first $last]

    # A chain must not end on a synchronizer's first stage, whose output
    # would then reach a port.
    if {[string match *sync_stage1* [[lindex $order end] getName]]} {
        set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
    }
    lappend chains $order
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
proc net_of_output {inst} {
    set pin [$inst findITerm QN]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $pin connect $net
    }
    return $net
}

# Removes a net that drives nothing, with its driver and what fed only that.
proc prune {net} {
    if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
        return
    }
    set inputs {}
    foreach pin [$net getITerms] {
        set driver [$pin getInst]
        foreach other [$driver getITerms] {
            if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
                lappend inputs [$other getNet]
            }
        }
        odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    foreach input $inputs {
        prune $input
    }
}

proc port {name} {
    set block [ord::get_db_block]
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        error "no port $name"
    }
    return $port
}

set map [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $map "# Generated by flow/scan_stitch.tcl: chain, length, then flops from scan_in to scan_out"

for {set chain 0} {$chain < $chain_count} {incr chain} {
    set order [lindex $chains $chain]

    set input [port "scan_in\[$chain\]"]
    set net [$input getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in_$chain"]
        $input connect $net
    }
    foreach inst $order {
        [$inst findITerm SI] connect $net
        set net [net_of_output $inst]
    }

    # The RTL ties scan_out low. Its tie and buffer go with the old net.
    set output [port "scan_out\[$chain\]"]
    set old [$output getNet]
    $output disconnect
    if {$old ne "NULL"} {
        prune $old
    }
    $output connect $net

    puts $map "$chain [llength $order] [join [lmap inst $order { $inst getName }]]"
}
close $map

puts "scan_stitch: $flop_count flops in $chain_count chains of\
      [llength [lindex $chains 0]] to [llength [lindex $chains end]]"

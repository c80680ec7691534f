# ============================================================================
# scan_enable_tree.tcl : buffer tree from scan_en to the scan flops
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

set leaf_master   [$db findMaster BUFx4f_ASAP7_75t_L]
set branch_master [$db findMaster BUFx12f_ASAP7_75t_L]
set leaf_size     24

set scan_enable [$block findNet scan_en]

# Buffers sit at the mean place of what they drive.
proc place_at_centre {inst pins} {
    set x 0
    set y 0
    foreach pin $pins {
        lassign [[$pin getInst] getLocation] px py
        incr x $px
        incr y $py
    }
    set count [llength $pins]
    $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
    $inst setPlacementStatus PLACED
}

proc new_buffer {master name input output} {
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    return $inst
}

# ----------------------------------------------------------------------------
# One branch per chain, one leaf per run of flops along it
# ----------------------------------------------------------------------------
set map [open $::env(RESULTS_DIR)/scan_chains.txt]
set chains {}
while {[gets $map line] >= 0} {
    if {[string match "#*" $line]} {
        continue
    }
    lappend chains [lrange $line 2 end]
}
close $map

# Nets and buffers get different names. A net and a cell of one name make
# the routed netlist unreadable to Yosys, and sign-off's timing then finds
# the net without parasitics.
set leaves 0
set chain 0
foreach names $chains {
    set branch_net [odb::dbNet_create $block "scan_en_branch_net_$chain"]
    set leaf_pins {}
    for {set first 0} {$first < [llength $names]} {incr first $leaf_size} {
        set leaf_net [odb::dbNet_create $block "scan_en_leaf_net_${chain}_$first"]
        set pins {}
        foreach name [lrange $names $first [expr {$first + $leaf_size - 1}]] {
            set pin [[$block findInst $name] findITerm SE]
            $pin disconnect
            $pin connect $leaf_net
            lappend pins $pin
        }
        set leaf [new_buffer $leaf_master "scan_en_leaf_${chain}_$first" $branch_net $leaf_net]
        place_at_centre $leaf $pins
        lappend leaf_pins [$leaf findITerm A]
        incr leaves
    }
    set branch [new_buffer $branch_master "scan_en_branch_$chain" $scan_enable $branch_net]
    place_at_centre $branch $leaf_pins
    incr chain
}

global_connect
puts "scan_enable_tree: [llength $chains] branches, $leaves leaves"

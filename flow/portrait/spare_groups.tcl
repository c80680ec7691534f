# ============================================================================
# spare_groups.tcl : spare cell groups placed with the design
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc distance {x1 y1 x2 y2} {
    expr {abs($x1 - $x2) + abs($y1 - $y2)}
}

# ----------------------------------------------------------------------------
# Group contents
# ----------------------------------------------------------------------------
# Kind, count and cell of each group, besides its tie cell
set group_cells {
    ff    2 SDFHx1_ASAP7_75t_L
    inv   4 INVx1_ASAP7_75t_R
    nand  2 NAND2x1_ASAP7_75t_R
    nor   2 NOR2x1_ASAP7_75t_R
    aoi   2 AOI22x1_ASAP7_75t_R
    oai   2 OAI22x1_ASAP7_75t_R
    xor   1 XOR2x1_ASAP7_75t_R
    buf   1 BUFx2_ASAP7_75t_R
    hold  1 HB2xp67_ASAP7_75t_R
    hold  1 HB4xp67_ASAP7_75t_R
}
set tie_master  [$db findMaster TIELOx1_ASAP7_75t_R]
set group_pitch 25.0

# ----------------------------------------------------------------------------
# Grid places
# ----------------------------------------------------------------------------
# Macros and blockages with a 2 um margin
set margin  [expr {round(2.0 * $dbu)}]
set blocked {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend blocked [$inst getBBox]
    }
}
foreach blockage [$block getBlockages] {
    lappend blocked [$blockage getBBox]
}

set core     [$block getCoreArea]
set pitch    [expr {round($group_pitch * $dbu)}]
set columns  [expr {[$core dx] / $pitch}]
set rows     [expr {[$core dy] / $pitch}]
set origin_x [expr {[$core xMin] + ([$core dx] - $columns * $pitch + $pitch) / 2}]
set origin_y [expr {[$core yMin] + ([$core dy] - $rows * $pitch + $pitch) / 2}]
set grid {}
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set x [expr {$origin_x + $column * $pitch}]
        set y [expr {$origin_y + $row * $pitch}]
        set clear 1
        foreach box $blocked {
            if {$x >= [$box xMin] - $margin && $x <= [$box xMax] + $margin &&
                $y >= [$box yMin] - $margin && $y <= [$box yMax] + $margin} {
                set clear 0
                break
            }
        }
        if {$clear} {
            lappend grid [list grid $x $y]
        }
    }
}

# ----------------------------------------------------------------------------
# Anchor places
# ----------------------------------------------------------------------------
# Registers and collar drivers, as globally placed
# Registers are found by the start of their names, which synthesis extends.
# The database keeps the DEF's escaped brackets.
proc anchor_inst {prefix} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string equal -length [string length $prefix] $prefix [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "spare_groups: $prefix starts [llength $found] cell names"
    }
    return [lindex $found 0]
}

proc anchor_pin_driver {inst_name pin_name} {
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
        error "spare_groups: no cell $inst_name"
    }
    set net [[$inst findITerm $pin_name] getNet]
    if {$net ne "NULL"} {
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                return [$pin getInst]
            }
        }
    }
    error "spare_groups: $inst_name/$pin_name has no driver"
}

set anchors {}
foreach prefix {
    {u_packet_decoder.draw_override$}
    {u_packet_decoder.plane_override$}
    {u_packet_decoder.input_entry\[0\].stored\[12\]$}
    {u_packet_decoder.plane_gate\[2\].u_gate.u_icg}
    {u_rate_combiner.sample_override$}
    {u_rate_combiner.out_rate\[0\]$}
    {u_rate_combiner.out_rate\[3\]$}
    {u_rate_combiner.screen_rate\[0\]$}
    {u_mbist_north.mem_wdata\[48\]$}
} {
    lappend anchors [list $prefix {*}[[anchor_inst $prefix] getLocation]]
}
foreach {inst_name pin_name} {
    u_coeff0.u_macro wd_in[48]  u_coeff1.u_macro wd_in[48]  u_coeff2.u_macro wd_in[48]
    u_coeff3.u_macro wd_in[48]  u_coeff4.u_macro wd_in[48]  u_coeff4.u_macro wd_in[47]
} {
    lappend anchors [list $inst_name/$pin_name {*}[[anchor_pin_driver $inst_name $pin_name] getLocation]]
}

# ----------------------------------------------------------------------------
# Grid groups dropped
# ----------------------------------------------------------------------------
# SPARE_GRID_DROP grid groups go, those nearest an anchor first because the
# anchor's group already serves that spot, ties in grid order.
set drop 0
if {[info exists ::env(SPARE_GRID_DROP)] && $::env(SPARE_GRID_DROP) ne ""} {
    set drop $::env(SPARE_GRID_DROP)
}
if {![string is integer -strict $drop] || $drop < 0 || $drop > [llength $grid]} {
    error "spare_groups: SPARE_GRID_DROP is '$drop', must be 0 to [llength $grid]"
}

set ranked {}
set index 0
foreach place $grid {
    lassign $place label x y
    set nearest 1e12
    foreach anchor $anchors {
        lassign $anchor anchor_label anchor_x anchor_y
        set nearest [expr {min($nearest, [distance $x $y $anchor_x $anchor_y])}]
    }
    lappend ranked [list $index $nearest]
    incr index
}
set dropped [lsort -integer [lmap entry [lrange [lsort -real -index 1 $ranked] 0 [expr {$drop - 1}]] {
    lindex $entry 0
}]]
set places {}
set index 0
foreach place $grid {
    if {$index ni $dropped} {
        lappend places $place
    }
    incr index
}
set grid_groups [llength $places]
lappend places {*}$anchors

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
# Every cell of a group starts at the group's place, and detailed placement
# legalizes it with the rest of the design.
set spares {}
set flops  {}
set groups {}
set ties   {}
set group  0
foreach place $places {
    lassign $place label x y
    set prefix  [format "spare_g%02d" $group]
    set tie     [odb::dbInst_create $block $tie_master ${prefix}_tie]
    set tie_net [odb::dbNet_create $block ${prefix}_tie_net]
    [$tie findITerm L] connect $tie_net
    set members [list $tie]
    foreach {kind count cell} $group_cells {
        set master [$db findMaster $cell]
        for {set index 0} {$index < $count} {incr index} {
            set name ${prefix}_$kind$index
            while {[$block findInst $name] ne "NULL"} {
                incr index
                set name ${prefix}_$kind$index
            }
            set inst [odb::dbInst_create $block $master $name]
            foreach pin [$inst getITerms] {
                if {[$pin isInputSignal] && [[$pin getMTerm] getName] ni {CLK SE SI}} {
                    $pin connect $tie_net
                }
            }
            lappend members $inst
            if {[$master isSequential]} {
                lappend flops $inst
            }
        }
    }
    foreach inst $members {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    lappend spares {*}$members
    lappend ties $tie_net
    lappend groups [list $prefix $label $x $y]
    incr group
}

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
# The flops of the ungated part still hang on the port's net, ahead of the
# tree, so the spare flops join them there.
set clock_net [[$block findBTerm clk] getNet]
foreach inst $flops {
    [$inst findITerm CLK] connect $clock_net
}

# ----------------------------------------------------------------------------
# Scan stitching
# ----------------------------------------------------------------------------
# The spare flops are dealt to the chains by count, so that the chains end
# within one flop of each other, the longer ones taking the odd flops. Each
# flop goes ahead of the nearest flop of a chain that still has room, takes
# that flop's scan input and feeds it from QN, as the stitch does.
set chain_file $::env(RESULTS_DIR)/scan_chains.txt
set chains {}
set chain_stream [open $chain_file]
while {[gets $chain_stream line] >= 0} {
    if {![string match "#*" $line]} {
        lappend chains [lrange [regexp -all -inline {\S+} $line] 2 end]
    }
}
close $chain_stream
if {[llength $chains] != 16} {
    error "spare_groups: $chain_file holds [llength $chains] chains, not 16"
}

# Places of the stitched flops, empty for spares
set points {}
foreach order $chains {
    lappend points [lmap name $order {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "spare_groups: no cell $name in $chain_file"
        }
        $inst getLocation
    }]
}

set total [llength $flops]
foreach order $chains {
    incr total [llength $order]
}
set base  [expr {$total / [llength $chains]}]
set extra [expr {$total % [llength $chains]}]
set room  [lrepeat [llength $chains] 0]
foreach chain [lsort -integer -decreasing -indices [lmap order $chains {llength $order}]] {
    set length [expr {$base + ($extra > 0 ? 1 : 0)}]
    incr extra -1
    if {$length < [llength [lindex $chains $chain]]} {
        error "spare_groups: chain $chain is already longer than $length flops"
    }
    lset room $chain [expr {$length - [llength [lindex $chains $chain]]}]
}

set scan_log {}
foreach inst $flops {
    lassign [$inst getLocation] x y
    set best_chain -1
    foreach chain [lsearch -all -not -exact $room 0] {
        set index 0
        foreach point [lindex $points $chain] {
            if {[llength $point]} {
                set reach [distance $x $y {*}$point]
                if {$best_chain < 0 || $reach < $best_distance} {
                    lassign [list $chain $index $reach] best_chain best_index best_distance
                }
            }
            incr index
        }
    }
    set next       [$block findInst [lindex $chains $best_chain $best_index]]
    set next_input [$next findITerm SI]
    set scan_net   [$next_input getNet]
    set output_net [odb::dbNet_create $block [$inst getName]_scan_out]
    $next_input disconnect
    [$inst findITerm SI] connect $scan_net
    [$inst findITerm QN] connect $output_net
    $next_input connect $output_net
    [$inst findITerm SE] connect [[$next findITerm SE] getNet]
    lset chains $best_chain [linsert [lindex $chains $best_chain] $best_index [$inst getName]]
    lset points $best_chain [linsert [lindex $points $best_chain] $best_index {}]
    lset room $best_chain [expr {[lindex $room $best_chain] - 1}]
    lappend scan_log [format "%-20s chain %2d, ahead of %s, %.2f um" [$inst getName] $best_chain \
        [$next getName] [um $best_distance]]
}

set map [open $chain_file w]
puts $map "# Generated by flow/portrait/spare_groups.tcl: chain, length, then flops from scan_in to scan_out"
set lengths {}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set order [lindex $chains $chain]
    lappend lengths [llength $order]
    puts $map "$chain [llength $order] [join $order]"
}
close $map
set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]
if {$longest > 1.02 * $shortest} {
    error "spare_groups: scan chains of $shortest to $longest flops differ by more than 2%"
}

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------
source flow/scan_enable_tree.tcl

set off_leaf {}
foreach inst $flops {
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL" || ![string match scan_en_leaf_net_* [$net getName]]} {
        lappend off_leaf [$inst getName]
    }
}
if {[llength $off_leaf]} {
    error "spare_groups: [llength $off_leaf] spare flops off the scan enable leaves: [lrange $off_leaf 0 4]"
}

# ----------------------------------------------------------------------------
# Repair marks
# ----------------------------------------------------------------------------
# Marked last, because a marked cell or net refuses new connections and the
# enable tree has just rewired the spare flops.
foreach inst $spares {
    $inst setDoNotTouch 1
}
foreach net $ties {
    $net setDoNotTouch 1
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
set summary [open $::env(REPORTS_DIR)/spare_groups_summary.txt w]
puts $summary "# Generated by flow/portrait/spare_groups.tcl after global placement"
puts $summary "groups               [llength $groups]"
puts $summary "grid groups          $grid_groups"
puts $summary "anchor groups        [llength $anchors]"
puts $summary "grid groups dropped  $drop"
puts $summary "spare cells          [llength $spares]"
puts $summary "spare flops          [llength $flops]"
puts $summary "chains               [llength $chains] of $shortest to $longest flops"
puts $summary "chain lengths        [join $lengths]"
puts $summary "group places"
foreach entry $groups {
    lassign $entry prefix label x y
    puts $summary [format "  %-10s %8.3f %8.3f  %s" $prefix [um $x] [um $y] $label]
}
puts $summary "scan"
foreach line $scan_log {
    puts $summary "  $line"
}
close $summary

puts "spare_groups: [llength $groups] groups ($grid_groups grid, [llength $anchors] anchor, $drop grid\
      dropped), [llength $spares] cells, chains of $shortest to $longest flops"

# ============================================================================
# spare_layout.tcl : spare cell groups in the routed low-power layout
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 1_3_final.odb 1_3_final.sdc
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set report_dir $::env(REPORTS_DIR)
set extract_args [list -ext_model_file $::env(RCX_RULES)]

proc um {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc distance {inst x y} {
    lassign [$inst getLocation] inst_x inst_y
    expr {abs($inst_x - $x) + abs($inst_y - $y)}
}

proc net_driver {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            return $pin
        }
    }
    return NULL
}

# ----------------------------------------------------------------------------
# Group contents
# ----------------------------------------------------------------------------
# Kind, count and cell of each group. Inputs go to the group's tie cell and
# outputs stay open until a change wires them.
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
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
set group_pitch 25.0

# ----------------------------------------------------------------------------
# Group places
# ----------------------------------------------------------------------------
# A regular grid over the core, without points on a macro, its halo or the
# monitor keep-out, then one more group at each register or collar input that
# a late change to the draw state or the rate path is likely to touch.
set blocked {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend blocked [$inst getBBox]
    }
}
foreach blockage [$block getBlockages] {
    lappend blocked [$blockage getBBox]
}
set margin [expr {round(2.0 * $dbu)}]
proc is_blocked {x y} {
    global blocked margin
    foreach box $blocked {
        if {$x >= [$box xMin] - $margin && $x <= [$box xMax] + $margin &&
            $y >= [$box yMin] - $margin && $y <= [$box yMax] + $margin} {
            return 1
        }
    }
    return 0
}

set core [$block getCoreArea]
set pitch [expr {round($group_pitch * $dbu)}]
set columns [expr {[$core dx] / $pitch}]
set rows    [expr {[$core dy] / $pitch}]
set origin_x [expr {[$core xMin] + ([$core dx] - $columns * $pitch + $pitch) / 2}]
set origin_y [expr {[$core yMin] + ([$core dy] - $rows * $pitch + $pitch) / 2}]
set places {}
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set x [expr {$origin_x + $column * $pitch}]
        set y [expr {$origin_y + $row * $pitch}]
        if {![is_blocked $x $y]} {
            lappend places [list grid $x $y]
        }
    }
}

# Registers of the draw state, the plane word and the combined rate, and the
# drivers of the coefficient collars' spare data bits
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
        error "spare_layout: $prefix starts [llength $found] cell names"
    }
    return [lindex $found 0]
}
proc anchor_pin_driver {inst_name pin_name} {
    set pin [[[ord::get_db_block] findInst $inst_name] findITerm $pin_name]
    set driver [net_driver [$pin getNet]]
    if {$driver eq "NULL"} {
        error "spare_layout: $inst_name/$pin_name has no driver"
    }
    return [$driver getInst]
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
    lappend anchors [list $prefix [anchor_inst $prefix]]
}
foreach {inst_name pin_name} {
    u_coeff0.u_macro wd_in[48] u_coeff1.u_macro wd_in[48] u_coeff2.u_macro wd_in[48]
    u_coeff3.u_macro wd_in[48] u_coeff4.u_macro wd_in[48] u_coeff4.u_macro wd_in[47]
} {
    lappend anchors [list $inst_name/$pin_name [anchor_pin_driver $inst_name $pin_name]]
}
foreach anchor $anchors {
    lassign $anchor label inst
    lassign [$inst getLocation] x y
    lappend places [list $label $x $y]
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
# Fill gives way. Every low-power cell is locked while the groups are
# legalized around their places, and the fill is put back where no spare
# went.
set fill {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
        lassign [$inst getLocation] x y
        lappend fill [list [$inst getName] [$inst getMaster] $x $y [$inst getOrient] [$inst getPlacementStatus]]
        odb::dbInst_destroy $inst
    }
}

set spares {}
set groups {}
set group 0
foreach place $places {
    lassign $place label x y
    set prefix [format "spare_g%02d" $group]
    set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
    set tie_net [odb::dbNet_create $block ${prefix}_tie_net]
    [$tie findITerm L] connect $tie_net
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    lappend spares $tie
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
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            lappend spares $inst
            lappend members $inst
        }
    }
    lappend groups [list $prefix $label $members]
    incr group
}

set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $spares $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

set spare_boxes [lmap inst $spares { $inst getBBox }]
set fill_removed {}
foreach entry $fill {
    lassign $entry name master x y orient status
    set x_max [expr {$x + [$master getWidth]}]
    set y_max [expr {$y + [$master getHeight]}]
    set clear 1
    foreach box $spare_boxes {
        if {$x < [$box xMax] && [$box xMin] < $x_max && $y < [$box yMax] && [$box yMin] < $y_max} {
            set clear 0
            break
        }
    }
    if {!$clear} {
        lappend fill_removed $name
        continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
}

# ----------------------------------------------------------------------------
# Clock leaves
# ----------------------------------------------------------------------------
# Each spare flop takes the nearest leaf of the ungated tree, so that a later
# change that wires it adds no clock sink. Leaves that also drive clock gates
# are left out: the tree builder makes them early by the gates' delay, and a
# spare on one would launch up to 70 ps ahead of its neighbours.
proc is_tree_buffer {inst} {
    string match BUF* [[$inst getMaster] getName]
}

proc clock_root {net} {
    while {1} {
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![is_tree_buffer [$driver getInst]]} {
            return [$net getName]
        }
        foreach pin [[$driver getInst] getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                set net [$pin getNet]
            }
        }
    }
}

set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} {
        continue
    }
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![is_tree_buffer [$driver getInst]]} {
        continue
    }
    set sinks 0
    set gates 0
    foreach pin [$net getITerms] {
        set cell [[[$pin getInst] getMaster] getName]
        if {[string match ICG* $cell]} {
            incr gates
        } elseif {[[$pin getMTerm] getName] eq "CLK" && [[[$pin getInst] getMaster] isSequential]} {
            incr sinks
        }
    }
    if {$sinks && !$gates && [clock_root $net] eq "clk"} {
        lappend leaves [list $net [$driver getInst]]
    }
}
if {![llength $leaves]} {
    error "spare_layout: no leaf of the ungated tree found"
}

set flops {}
foreach inst $spares {
    if {[[$inst getMaster] isSequential]} {
        lappend flops $inst
    }
}
set touched_nets {}
set clock_log {}
foreach inst $flops {
    lassign [$inst getLocation] x y
    set best ""
    foreach leaf $leaves {
        lassign $leaf net buffer
        set reach [distance $buffer $x $y]
        if {$best eq "" || $reach < $best_distance} {
            set best $net
            set best_distance $reach
        }
    }
    [$inst findITerm CLK] connect $best
    lappend touched_nets $best
    lappend clock_log [format "%-24s %-28s %6.2f um from its buffer" [$inst getName] [$best getName] [um $best_distance]]
}

# ----------------------------------------------------------------------------
# Scan stitching
# ----------------------------------------------------------------------------
# The spare flops are dealt to the chains by count, so that the chains end
# within one flop of each other, the longer ones taking the odd flops. Each
# flop goes ahead of the nearest flop of a chain that still has room, takes
# that flop's scan input and scan enable leaf, and feeds its scan input.
set chains {}
set chain_stream [open $::env(RESULTS_DIR)/1_3_scan_chains.txt]
while {[gets $chain_stream line] >= 0} {
    if {![string match "#*" $line]} {
        lappend chains [lrange [regexp -all -inline {\S+} $line] 2 end]
    }
}
close $chain_stream

set total [llength $flops]
foreach order $chains {
    incr total [llength $order]
}
set base  [expr {$total / [llength $chains]}]
set extra [expr {$total % [llength $chains]}]
set by_length [lsort -integer -decreasing -indices [lmap order $chains {llength $order}]]
set room [lrepeat [llength $chains] 0]
foreach chain $by_length {
    set length [expr {$base + ($extra > 0 ? 1 : 0)}]
    incr extra -1
    if {$length < [llength [lindex $chains $chain]]} {
        error "spare_layout: chain $chain is already longer than $length flops"
    }
    lset room $chain [expr {$length - [llength [lindex $chains $chain]]}]
}

set scan_log {}
foreach inst $flops {
    lassign [$inst getLocation] x y
    set best_chain -1
    foreach chain_index [lsearch -all -not -exact $room 0] {
        set index 0
        foreach name [lindex $chains $chain_index] {
            if {![string match spare_* $name]} {
                set reach [distance [$block findInst $name] $x $y]
                if {$best_chain < 0 || $reach < $best_distance} {
                    lassign [list $chain_index $index $reach] best_chain best_index best_distance
                }
            }
            incr index
        }
    }
    set next [$block findInst [lindex $chains $best_chain $best_index]]
    set scan_net [[$next findITerm SI] getNet]
    set output_net [odb::dbNet_create $block [$inst getName]_scan_out]
    [$next findITerm SI] disconnect
    [$inst findITerm SI] connect $scan_net
    [$inst findITerm QN] connect $output_net
    [$next findITerm SI] connect $output_net
    [$inst findITerm SE] connect [[$next findITerm SE] getNet]
    lappend touched_nets $scan_net $output_net [[$next findITerm SE] getNet]
    lset chains $best_chain [linsert [lindex $chains $best_chain] $best_index [$inst getName]]
    lset room $best_chain [expr {[lindex $room $best_chain] - 1}]
    lappend scan_log [format "%-24s chain %2d, ahead of %s, %.2f um" [$inst getName] $best_chain [$next getName] \
        [um $best_distance]]
}

set map [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $map "# Generated by flow/spare/spare_layout.tcl: chain, length, then flops from scan_in to scan_out"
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
    error "spare_layout: scan chains of $shortest to $longest flops differ by more than 2%"
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
global_route -start_incremental
foreach inst $spares {
    foreach pin [$inst getITerms] {
        if {[$pin getNet] ne "NULL" && [[$pin getNet] getSigType] in {SIGNAL CLOCK}} {
            lappend touched_nets [$pin getNet]
        }
    }
}
set rerouted [dict create]
foreach net $touched_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    dict set rerouted [$net getName] 1
}
global_route -end_incremental -congestion_report_file $report_dir/congestion_spare_layout.rpt

set route_args [list -output_drc $report_dir/5_spare_layout_drc.rpt -verbose 1]
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
detailed_route {*}$route_args

# ----------------------------------------------------------------------------
# Scan link hold
# ----------------------------------------------------------------------------
# The new links are padded in shift mode, and func and bist are repaired
# again for the clock leaves' new loads. Every cell of the low-power build
# and every spare is kept as it is, so the repair can only add buffers.
# Afterwards the low-power cells get back their own marks, and the spares
# stay dont_touch, out of any later repair.
set kept_marks [dict create]
foreach inst [$block getInsts] {
    dict set kept_marks [$inst getName] [$inst isDoNotTouch]
}
set_dont_touch [get_cells *]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
extract_parasitics {*}$extract_args -for_timing
set ::clock_tree_built 1
source $::env(ECO_REPAIR_TCL)
foreach sdc [list constraints/cps_interp_shift.sdc $::env(CPS_SDC) $::env(CPS_BIST_SDC)] {
    read_sdc $sdc
    eco_repair_timing $extract_args
}
read_sdc $::env(CPS_SDC)
# Fill that the repair's buffers displaced is gone from the list.
dict for {name mark} $kept_marks {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && ![string match spare_* $name]} {
        $inst setDoNotTouch $mark
    }
}
set padding 0
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]] && ![[$inst getMaster] isFiller]} {
        incr padding
    }
}

extract_parasitics {*}$extract_args -for_timing
set report_stage spare_layout
source flow/stage_report.tcl

# ----------------------------------------------------------------------------
# Fill and summary
# ----------------------------------------------------------------------------
filler_placement -prefix SPARE_FILL_ $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_3_fillcell.odb

set summary [open $report_dir/spare_layout_summary.txt w]
puts $summary "groups         [llength $groups]"
puts $summary "spare cells    [llength $spares]"
puts $summary "padding cells  $padding"
puts $summary "fill removed   [llength $fill_removed]"
puts $summary "nets rerouted  [dict size $rerouted]"
puts $summary "chains         $shortest to $longest flops"
puts $summary "group places"
foreach entry $groups {
    lassign $entry prefix label members
    set x_min 1e12
    set y_min 1e12
    set x_max 0
    set y_max 0
    foreach inst $members {
        set box [$inst getBBox]
        set x_min [expr {min($x_min, [$box xMin])}]
        set y_min [expr {min($y_min, [$box yMin])}]
        set x_max [expr {max($x_max, [$box xMax])}]
        set y_max [expr {max($y_max, [$box yMax])}]
    }
    puts $summary [format "  %-10s %8.3f %8.3f %8.3f %8.3f  %s" $prefix [um $x_min] [um $y_min] [um $x_max] [um $y_max] $label]
}
puts $summary "clock leaves"
foreach line $clock_log {
    puts $summary "  $line"
}
puts $summary "scan"
foreach line $scan_log {
    puts $summary "  $line"
}
close $summary

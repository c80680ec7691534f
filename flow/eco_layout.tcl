# ============================================================================
# eco_layout.tcl : functional change on the routed release layout
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 1_0_final.odb 1_0_final.sdc
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]
set report_dir $::env(REPORTS_DIR)
set extract_args [list -ext_model_file $::env(RCX_RULES)]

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
# Release state
# ----------------------------------------------------------------------------
set released [dict create]
set fill {}
foreach inst [$block getInsts] {
    dict set released [$inst getName] 1
    if {[[$inst getMaster] isFiller]} {
        lassign [$inst getLocation] x y
        lappend fill [list [$inst getName] [$inst getMaster] $x $y [$inst getOrient] [$inst getPlacementStatus]]
    }
}

# The rate code's one-cycle path runs from the rate-map macros' read data
# through the code select into screen_rate. The combined rate, which the
# override gates, is registered in out_rate one cycle later.
proc report_rate_paths {file} {
    set macro_data [get_pins -hierarchical u_ratemap*.u_macro/rd_out*]
    set groups [list \
        "rate code, macro to screen_rate" [list -through $macro_data -to [get_pins -hierarchical u_rate_combiner.screen_rate*/D]] \
        "any path to screen_rate"        [list -to [get_pins -hierarchical u_rate_combiner.screen_rate*/D]] \
        "any path to out_rate"           [list -to [get_pins -hierarchical u_rate_combiner.out_rate*/D]]]
    set stream [open $file w]
    foreach {label selection} $groups {
        foreach path [find_timing_paths {*}$selection -path_delay max -group_path_count 1] {
            puts $stream [format "%-34s %8.1f ps  %s to %s" $label [get_property $path slack] \
                [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
    }
    close $stream
    report_checks -through $macro_data -to [get_pins -hierarchical u_rate_combiner.screen_rate*/D] \
        -path_delay max -format full_clock_expanded > [file rootname $file].rpt
}

extract_parasitics {*}$extract_args -for_timing
report_rate_paths $report_dir/eco_rate_paths_before.txt

# ----------------------------------------------------------------------------
# Functional change
# ----------------------------------------------------------------------------
# The change script adds the new cells and wires them into the routed 1.0
# logic, and touches nothing else.
global_route -start_incremental
source $::env(ECO_CHANGE_TCL)

set added {}
set current [dict create]
foreach inst [$block getInsts] {
    dict set current [$inst getName] 1
    if {![dict exists $released [$inst getName]]} {
        lappend added $inst
    }
}
set removed {}
dict for {name flag} $released {
    if {![dict exists $current $name]} {
        lappend removed $name
    }
}

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------
# Fill gives way. Every release cell is locked while the new ones are
# legalized, and the fill is put back where no new cell went.
foreach entry $fill {
    odb::dbInst_destroy [$block findInst [lindex $entry 0]]
}

# Each new gate starts at the middle of its loads, in a few passes, since
# some loads are new cells too. A new flop stays beside the register that the
# change script put it by, on that register's clock leaf, so that no leaf
# gains a long branch and moves the arrival at the registers already on it.
for {set pass 0} {$pass < 4} {incr pass} {
    foreach inst $added {
        if {[[$inst getMaster] isSequential]} {
            continue
        }
        set sum_x 0.0
        set sum_y 0.0
        set loads 0
        foreach pin [$inst getITerms] {
            if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} {
                continue
            }
            foreach load [[$pin getNet] getITerms] {
                if {[$load isOutputSignal]} {
                    continue
                }
                lassign [$load getAvgXY] found x y
                if {$found} {
                    set sum_x [expr {$sum_x + $x}]
                    set sum_y [expr {$sum_y + $y}]
                    incr loads
                }
            }
        }
        if {$loads} {
            set master [$inst getMaster]
            $inst setLocation [expr {round($sum_x / $loads - [$master getWidth] / 2)}] \
                [expr {round($sum_y / $loads - [$master getHeight] / 2)}]
        }
    }
}

set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

set new_boxes [lmap inst $added { $inst getBBox }]
set fill_removed {}
foreach entry $fill {
    lassign $entry name master x y orient status
    set x_max [expr {$x + [$master getWidth]}]
    set y_max [expr {$y + [$master getHeight]}]
    set clear 1
    foreach box $new_boxes {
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
# A leaf is a net from a tree buffer to register clock pins. Its root is the
# first driver above it that is not a buffer: the clock port or a clock gate.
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

set leaves [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} {
        continue
    }
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![is_tree_buffer [$driver getInst]]} {
        continue
    }
    set sinks 0
    foreach pin [$net getITerms] {
        if {[[$pin getMTerm] getName] eq "CLK" && [[[$pin getInst] getMaster] isSequential]} {
            incr sinks
        }
    }
    if {$sinks} {
        dict lappend leaves [clock_root $net] [list $net [$driver getInst]]
    }
}

set touched_nets {}
set clock_log {}
foreach inst $added {
    if {![[$inst getMaster] isSequential]} {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    set old_leaf [$clock_pin getNet]
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 0
    foreach leaf [dict get $leaves [clock_root $old_leaf]] {
        lassign $leaf net buffer
        set reach [distance $buffer $x $y]
        if {$best eq "" || $reach < $best_distance} {
            set best $net
            set best_distance $reach
        }
    }
    if {$best ne $old_leaf} {
        $clock_pin disconnect
        $clock_pin connect $best
        lappend touched_nets $old_leaf
    }
    lappend touched_nets $best
    lappend clock_log [format "%-48s %-28s %6.2f um from its buffer" [$inst getName] [$best getName] \
        [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# ----------------------------------------------------------------------------
# Scan stitching
# ----------------------------------------------------------------------------
# Each new scan flop goes into the chain that passes nearest, just ahead of
# its nearest chained flop, so that flop's old scan input feeds it.
set chains {}
set chain_stream [open $::env(RESULTS_DIR)/1_0_scan_chains.txt]
while {[gets $chain_stream line] >= 0} {
    if {![string match "#*" $line]} {
        lappend chains [lrange [regexp -all -inline {\S+} $line] 2 end]
    }
}
close $chain_stream

set scan_log {}
foreach inst $added {
    if {![string match SDFH* [[$inst getMaster] getName]] || [[$inst findITerm SI] getNet] ne "NULL"} {
        continue
    }
    lassign [$inst getLocation] x y
    set best_chain -1
    set best_index -1
    set best_distance 0
    for {set chain 0} {$chain < [llength $chains]} {incr chain} {
        set index 0
        foreach name [lindex $chains $chain] {
            set reach [distance [$block findInst $name] $x $y]
            if {$best_chain < 0 || $reach < $best_distance} {
                lassign [list $chain $index $reach] best_chain best_index best_distance
            }
            incr index
        }
    }
    set next [$block findInst [lindex $chains $best_chain $best_index]]
    set scan_net [[$next findITerm SI] getNet]
    [$next findITerm SI] disconnect
    [$inst findITerm SI] connect $scan_net
    [$next findITerm SI] connect [[$inst findITerm QN] getNet]
    lappend touched_nets $scan_net [[$inst findITerm QN] getNet]
    lset chains $best_chain [linsert [lindex $chains $best_chain] $best_index [$inst getName]]
    lappend scan_log [format "%-48s chain %2d, ahead of %s, %.2f um" [$inst getName] $best_chain [$next getName] \
        [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

set map [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $map "# Generated by flow/eco_layout.tcl: chain, length, then flops from scan_in to scan_out"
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
    error "eco_layout: scan chains of $shortest to $longest flops differ by more than 2%"
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
foreach inst $added {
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
global_route -end_incremental -congestion_report_file $report_dir/congestion_eco_layout.rpt

set route_args [list -output_drc $report_dir/5_eco_layout_drc.rpt -verbose 1]
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
detailed_route {*}$route_args

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
extract_parasitics {*}$extract_args -for_timing
set ::clock_tree_built 1
read_sdc $::env(CPS_SDC)
source $::env(ECO_REPAIR_TCL)
eco_repair_timing $extract_args
read_sdc constraints/cps_interp_bist.sdc
eco_repair_timing $extract_args
read_sdc $::env(CPS_SDC)

extract_parasitics {*}$extract_args -for_timing
report_rate_paths $report_dir/eco_rate_paths_after.txt
set report_stage eco_layout
source flow/stage_report.tcl

# ----------------------------------------------------------------------------
# Fill and summary
# ----------------------------------------------------------------------------
filler_placement -prefix ECO_FILL_ $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_3_fillcell.odb

set summary [open $report_dir/eco_layout_summary.txt w]
puts $summary "cells added    [llength $added]"
foreach inst $added {
    lassign [$inst getLocation] x y
    puts $summary [format "  %-48s %-24s %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
        [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
puts $summary "cells removed  [llength $removed]"
foreach name $removed {
    puts $summary "  $name"
}
puts $summary "fill removed   [llength $fill_removed]"
foreach name $fill_removed {
    puts $summary "  $name"
}
puts $summary "clock leaves"
foreach line $clock_log {
    puts $summary "  $line"
}
puts $summary "scan"
foreach line $scan_log {
    puts $summary "  $line"
}
puts $summary "  chains of $shortest to $longest flops"
puts $summary "nets rerouted  [dict size $rerouted]"
close $summary

# ============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ============================================================================
# openroad -exit flow/check_floorplan.tcl, with DEF_FILE, MAX_ROUTING_LAYER
# and FLOORPLAN_ARRANGEMENT in the environment.

# The arrangement names the long side of the die, so a check without it
# cannot judge the outline and stops here.
set arrangement [expr {[info exists ::env(FLOORPLAN_ARRANGEMENT)] ? $::env(FLOORPLAN_ARRANGEMENT) : ""}]
if {$arrangement ni {landscape portrait}} {
    puts "check_floorplan: FLOORPLAN_ARRANGEMENT is '$arrangement', must be landscape or portrait"
    exit 2
}

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram7_256x32 fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set misses 0

proc report {item passed detail} {
    upvar misses misses
    puts [format "%-4s %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $detail]
    if {!$passed} {
        incr misses
    }
}

proc um {value} {
    upvar dbu dbu
    expr {double($value) / $dbu}
}

# Routing level and box of each wire segment, empty before routing
proc wire_shapes {wire} {
    set shapes {}
    if {$wire eq "NULL"} {
        return $shapes
    }
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            set layer [$shape getTechLayer]
            if {$layer ne "NULL"} {
                lappend shapes [list [$layer getRoutingLevel] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    return $shapes
}

proc overlaps {a b} {
    expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
          [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------
# The target is 53% on the routed design. At placement the clock tree and
# hold buffers are still to come, so the band is 46% to 56%.
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    # Fill and decap fill the rows of a routed design, and count in no utilization
    if {[$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]] ||
        [string match FILLER* [$master getName]]} {
        continue
    }
    if {[$master getType] eq "BLOCK"} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
report utilization [expr {$utilization >= 46 && $utilization <= 56}] \
    [format "%.1f%% of the core, band 46%% to 56%%" $utilization]

# Long side over short side, with the long side where the arrangement puts it
set sides [expr {[$die dx] >= [$die dy] ? {width height} : {height width}}]
set wanted [dict get {landscape {width height} portrait {height width}} $arrangement]
set aspect [expr {double(max([$die dx], [$die dy])) / min([$die dx], [$die dy])}]
report aspect_ratio [expr {$sides eq $wanted && $aspect >= 1.4 && $aspect <= 1.6}] \
    [format "%.3f %s over %s (%.2f x %.2f um), %s wants %s over %s, band 1.4 to 1.6" \
        $aspect {*}$sides [um [$die dx]] [um [$die dy]] $arrangement {*}$wanted]

# ----------------------------------------------------------------------------
# Monitor keep-out
# ----------------------------------------------------------------------------
# 10 x 10 um and its 2 um halo, centred at 60% of the width and 40% of the
# height of the die.
set centre_x [expr {0.6 * [$die dx]}]
set centre_y [expr {0.4 * [$die dy]}]
set half [expr {7.0 * $dbu}]
set keepout [list [expr {$centre_x - $half}] [expr {$centre_y - $half}] \
                  [expr {$centre_x + $half}] [expr {$centre_y + $half}]]

set inside {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[overlaps $keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} {
        lappend inside [$inst getName]
    }
}
report keepout_cells [expr {![llength $inside]}] \
    "[llength $inside] instances inside [lmap value $keepout { format %.2f [um $value] }] [lrange $inside 0 4]"

set wires 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                set layer [$via getBottomLayer]
            } else {
                set layer [$box getTechLayer]
            }
            if {$layer eq "NULL" || [$layer getRoutingLevel] > 7} {
                continue
            }
            if {[overlaps $keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} {
                incr wires
            }
        }
    }
    foreach shape [wire_shapes [$net getWire]] {
        lassign $shape level x1 y1 x2 y2
        if {$level <= 7 && [overlaps $keepout [list $x1 $y1 $x2 $y2]]} {
            incr wires
        }
    }
}
set blocked {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set covered [expr {[$box xMin] <= [lindex $keepout 0] && [$box yMin] <= [lindex $keepout 1] &&
                       [$box xMax] >= [lindex $keepout 2] && [$box yMax] >= [lindex $keepout 3]}]
    if {$covered} {
        lappend blocked [[$box getTechLayer] getName]
    }
}
set blocked [lsort -unique $blocked]
# The routed DEF keeps only the placement blockage, so on a routed design
# the absence of wires stands for the routing blockages.
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed && ![llength $blocked]} {
    set blocked [list "none in the DEF, design routed"]
}
report keepout_wires [expr {$wires == 0 && ([llength $blocked] == 7 || $routed)}] \
    "$wires wire shapes on M1-M7 inside, routing blockages on [join $blocked {, }]"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set edges {tile_* west setup_* north quad_* east}
set wrong {}
set high {}
set signals {}
set along {west {} north {} east {} south {}}
set unplaced {}
set max_layer [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
foreach port [$block getBTerms] {
    set name [$port getName]
    if {[$port getSigType] in {POWER GROUND}} {
        continue
    }
    lappend signals $name
    set edge south
    foreach {pattern side} $edges {
        if {[string match $pattern $name]} {
            set edge $side
        }
    }
    set on_edge 1
    set centres {}
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            set on [dict create \
                west  [expr {[$box xMin] <= [$die xMin]}] \
                east  [expr {[$box xMax] >= [$die xMax]}] \
                south [expr {[$box yMin] <= [$die yMin]}] \
                north [expr {[$box yMax] >= [$die yMax]}]]
            if {![dict get $on $edge]} {
                lappend wrong $name
                set on_edge 0
            }
            if {[[$box getTechLayer] getRoutingLevel] > $max_layer} {
                lappend high $name
            }
            lappend centres [expr {$edge in {west east} ? [$box yMin] + [$box yMax] : [$box xMin] + [$box xMax]}]
        }
    }
    if {![llength $centres]} {
        lappend unplaced $name
    } elseif {$on_edge} {
        dict lappend along $edge [list $name [tcl::mathfunc::min {*}$centres]]
    }
}
report pin_edges [expr {![llength $wrong]}] \
    "[llength $wrong] pins off their edge (tile west, setup north, quad east, others south) [lrange $wrong 0 4]"

# Order along each edge, south to north or west to east, from the pin
# script's patterns and its dictionary sort. Pins off their edge are left
# to pin_edges.
set orders {
    west  {tile_valid tile_ready tile_data*}
    north {setup_valid setup_ready setup_data*}
    east  {quad_valid quad_ready quad_data*}
    south {rst_n test_mode scan_en bist_en scan_in* clk scan_out* bist_done bist_fail*}
}
set counts {}
set unordered [lmap name $unplaced { string cat $name " has no pin shape" }]
foreach {edge patterns} $orders {
    set rank {}
    foreach pattern $patterns {
        set found [lsort -dictionary [lmap name $signals {
            if {![string match $pattern $name]} continue
            set name
        }]]
        if {![llength $found]} {
            lappend unordered "no port matches $pattern"
        }
        foreach name $found {
            dict set rank $name [dict size $rank]
        }
    }
    set previous {}
    foreach entry [lsort -integer -index 1 [dict get $along $edge]] {
        lassign $entry name position
        if {![dict exists $rank $name]} {
            lappend unordered "$name not in the $edge order"
            continue
        }
        if {[llength $previous] && ([dict get $rank $name] < [dict get $rank [lindex $previous 0]] ||
                                    $position == [lindex $previous 1])} {
            lappend unordered "$name after [lindex $previous 0]"
        }
        set previous $entry
    }
    lappend counts "[llength [dict get $along $edge]] $edge"
}
report pin_order [expr {![llength $unordered]}] \
    "[join $counts {, }] pins checked, [llength $unordered] out of order [lrange $unordered 0 2]"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Pins lie on each macro's west edge, so R0 and MX face west and MY and R180
# face east. A macro must face a channel at least 10 um wide, and a macro
# across that channel within 30 um must face back.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend macros $inst
    }
}

proc facing {inst} {
    expr {[$inst getOrient] in {R0 MX} ? "west" : "east"}
}

set wrong {}
set off_grid {}
set site [[lindex [$block getRows] 0] getSite]
foreach inst $macros {
    set box [$inst getBBox]
    set side [facing $inst]
    set nearest {}
    set gap 1e12
    foreach other $macros {
        if {$other eq $inst} {
            continue
        }
        set other_box [$other getBBox]
        if {[$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} {
            continue
        }
        set distance [expr {$side eq "west" ? [$box xMin] - [$other_box xMax] : [$other_box xMin] - [$box xMax]}]
        if {$distance >= 0 && $distance < $gap} {
            set gap $distance
            set nearest $other
        }
    }
    set edge_gap [expr {$side eq "west" ? [$box xMin] - [$core xMin] : [$core xMax] - [$box xMax]}]
    if {$nearest eq "" && $edge_gap < 10 * $dbu} {
        lappend wrong "[$inst getName] faces the core edge"
    } elseif {$nearest ne "" && $gap < 10 * $dbu} {
        lappend wrong "[$inst getName] faces [$nearest getName] [format %.2f [um $gap]] um away"
    } elseif {$nearest ne "" && $gap <= 30 * $dbu && [facing $nearest] eq $side} {
        lappend wrong "[$inst getName] faces the back of [$nearest getName]"
    }
    if {([$box xMin] - [$core xMin]) % [$site getWidth] || ([$box yMin] - [$core yMin]) % [$site getHeight] ||
        [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend off_grid [$inst getName]
    }
}
report macro_facing [expr {![llength $wrong]}] \
    "[llength $macros] macros, [llength $wrong] not facing a channel [lrange $wrong 0 2]"
report macro_grid [expr {![llength $off_grid]}] \
    "[llength $off_grid] macros off the site and row grid or not fixed [lrange $off_grid 0 4]"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Each chain is traced from its scan_in port through SI and QN, passing
# buffers and inverters, clock inverters among them, that repair put on the
# way.
proc next_scan_pin {net} {
    set seen {}
    set nets [list $net]
    set found {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach pin [$net getITerms] {
            set master [[$pin getInst] getMaster]
            if {[string match SDFH* [$master getName]] && [[$pin getMTerm] getName] eq "SI"} {
                lappend found [$pin getInst]
            } elseif {[regexp {^(BUF|INV|HB|CKINV|CKBUF)} [$master getName]] && [$pin isInputSignal]} {
                foreach out [[$pin getInst] getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend nets [$out getNet]
                    }
                }
            }
        }
        foreach port [$net getBTerms] {
            if {[string match scan_out* [$port getName]]} {
                lappend found [$port getName]
            }
        }
    }
    return $found
}

set flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr flops
    }
}

set lengths {}
set broken {}
set endings {}
for {set chain 0} {$chain < 16} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        lappend broken "scan_in\[$chain\] unconnected"
        continue
    }
    set net [$port getNet]
    set length 0
    set last ""
    while {1} {
        set next [next_scan_pin $net]
        if {[llength $next] != 1} {
            lappend broken "chain $chain branches or stops after $length flops"
            break
        }
        set next [lindex $next 0]
        if {[string match scan_out* $next]} {
            if {$next ne "scan_out\[$chain\]"} {
                lappend broken "chain $chain ends at $next"
            }
            break
        }
        set last $next
        set net [[$next findITerm QN] getNet]
        incr length
        if {$length > $flops} {
            lappend broken "chain $chain loops"
            break
        }
    }
    lappend lengths $length
    if {$last ne "" && [string match *sync_stage1* [$last getName]]} {
        lappend endings "chain $chain ends on [$last getName]"
    }
}

set stitched [tcl::mathop::+ 0 {*}$lengths]
report scan_chains [expr {[llength $lengths] == 16 && ![llength $broken] && $stitched == $flops}] \
    "[llength $lengths] chains holding $stitched of $flops scan flops [lrange $broken 0 2]"
if {[llength $lengths]} {
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    set spread [expr {$longest ? 100.0 * ($longest - $shortest) / $longest : 100.0}]
} else {
    set longest 0
    set shortest 0
    set spread 100.0
}
report scan_balance [expr {$spread <= 2.0}] \
    [format "lengths %d to %d, %.2f%% apart, limit 2%%" $shortest $longest $spread]
report scan_endings [expr {![llength $endings]}] \
    "[llength $endings] chains end on a synchronizer's first stage [lrange $endings 0 1]"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
# Signals may use M1 to M7. M8 and M9 hold the supply mesh and its pins.
set high_wires 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    foreach shape [wire_shapes [$net getWire]] {
        if {[lindex $shape 0] > 7} {
            incr high_wires
        }
    }
}
set supply_pins {}
foreach name {VDD VSS} {
    set port [$block findBTerm $name]
    if {$port ne "NULL"} {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                lappend supply_pins [[$box getTechLayer] getName]
            }
        }
    }
}
set supply_pins [lsort -unique $supply_pins]
report routing_layers [expr {$::env(MAX_ROUTING_LAYER) eq "M7" && ![llength $high] &&
                              $high_wires == 0 && $supply_pins eq "M9"}] \
    "signals up to $::env(MAX_ROUTING_LAYER), [llength $high] signal pins and $high_wires signal wires above M7, supply pins on [join $supply_pins {, }]"

puts "check_floorplan: $misses misses"
exit [expr {$misses ? 1 : 0}]

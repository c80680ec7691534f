# ============================================================================
# floorplan.tcl : macro placement and keep-out for cps_interp
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_w [expr {double([$core dx]) / $dbu}]
set core_h [expr {double([$core dy]) / $dbu}]

# Channel between two facing macros, and room at the west and east edges for
# the port buffers. Rows in a channel narrower than 14 um can be left without
# taps, so the channel is kept just above that.
set channel   14.04
set edge_gap  3.24

# ----------------------------------------------------------------------------
# Macros by master and index
# ----------------------------------------------------------------------------
set kinds {
    fakeram7_256x32     ratemap
    fakeram_256x64      coeff
    fakeregfile_64x64   tileq
    fakeregfile_128x64  staging
}
set macros [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $kinds $master]} {
        continue
    }
    set kind [dict get $kinds $master]
    set pattern u_$kind
    append pattern {(\d+)[./]u_macro$}
    if {![regexp $pattern [$inst getName] -> index]} {
        error "$master [$inst getName] is not in a $kind wrapper"
    }
    dict set macros $kind $index $inst
}

set expected {ratemap 4 coeff 5 tileq 5 staging 6}
dict for {kind count} $expected {
    if {![dict exists $macros $kind] || [dict size [dict get $macros $kind]] != $count} {
        error "expected $count $kind macros"
    }
}

proc macro_size {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# Site width and row height in um, from the first row.
proc site_size {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set site [[lindex [$block getRows] 0] getSite]
    list [expr {double([$site getWidth]) / $dbu}] [expr {double([$site getHeight]) / $dbu}]
}

# Macro pins meet the M4 tracks only where the macro's origin lies on a
# whole number of M4 pitches (48 nm) from the die's origin, which one row in
# eight does. Off that grid the router found no access to any macro pin.
proc macro_row {y direction} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core_y [[$block getCoreArea] yMin]
    set row_h [lindex [site_size] 1]
    set pitch [expr {round(0.048 * $dbu)}]
    set row [expr {$direction eq "up" ? int(ceil($y / $row_h - 1e-6)) : int(floor($y / $row_h + 1e-6))}]
    while {($core_y + round($row * $row_h * $dbu)) % $pitch} {
        incr row [expr {$direction eq "up" ? 1 : -1}]
    }
    expr {$row * $row_h}
}

# Positions are in um from the core origin, snapped onto the site grid and
# the macro rows: x up, so that abutting macros whose width is no whole
# number of sites do not overlap, and y down, so that the north row stays
# inside the core.
proc place_macro_at {inst x y orient} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set site_w [lindex [site_size] 0]
    set x [expr {[$core xMin] + round(ceil($x / $site_w - 1e-6) * $site_w * $dbu)}]
    set y [expr {[$core yMin] + round([macro_row $y down] * $dbu)}]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
}

proc snap_up {y} {
    macro_row $y up
}

# Rows in a channel between two macros are fed only by the core M5 straps
# that stand in it, since the straps stop 1 um short of each macro. Where
# the nearest strap stood 4 to 5 um from a macro edge, a clock buffer at
# that edge dropped 9.1 mV on VDD in the first portrait layout. The portrait
# arrangement therefore moves each group of columns by whole sites until its
# channels' edges lie closest to a strap. The staging columns' west edge
# counts too, since the strap nearest it is cut and a clock buffer there
# dropped 8.6 mV on VDD and 9.0 mV on VSS. The straps are those of pdn.tcl:
# every CORE_M5_PITCH (5.4 um unless set) from 1.0 um (VSS) and 1.192 um
# (VDD) into the core.
proc snap_x {x} {
    set site_w [lindex [site_size] 0]
    expr {ceil($x / $site_w - 1e-6) * $site_w}
}

# A channel with no left edge is the open core west of a column, and one
# with no right edge the open core east of it. Their rows are fed from the
# open side alone. A strap whose centre lies within 0.132 um of a macro's
# halo (half its width and the M5 spacing) is cut along the whole macro, so
# it counts only further in. The portrait's columns were placed, and signed
# off, counting every strap centre inside the rows, and stay so.
proc strap_gap {channels} {
    set clearance $::strap_clearance
    set pitch $::strap_pitch
    set worst 0.0
    foreach channel $channels {
        lassign $channel left right
        set open_west [expr {$left eq ""}]
        set open_east [expr {$right eq ""}]
        set left  [expr {$open_west ? $right - 1.0 - $pitch : $left + 1.0}]
        set right [expr {$open_east ? $left + $pitch : $right - 1.0}]
        foreach offset {1.0 1.192} {
            set first [expr {$offset + $pitch * ceil(($left + $clearance - $offset) / $pitch)}]
            set last  [expr {$offset + $pitch * floor(($right - $clearance - $offset) / $pitch)}]
            if {$open_west} {
                set gap [expr {$right - $last}]
            } elseif {$open_east} {
                set gap [expr {$first - $left}]
            } elseif {$first > $right} {
                set gap [expr {$right - $left}]
            } else {
                set gap [expr {max($first - $left, $right - $last)}]
            }
            set worst [expr {max($worst, $gap)}]
        }
    }
    return $worst
}

# Shift in whole sites below one strap pitch that gives the channels from
# the command the smallest worst gap to a strap
proc strap_shift {channel_command} {
    set site_w [lindex [site_size] 0]
    set best 0.0
    set best_gap [strap_gap [{*}$channel_command 0.0]]
    for {set step 1} {$step * $site_w < $::strap_pitch} {incr step} {
        set shift [expr {$step * $site_w}]
        set gap [strap_gap [{*}$channel_command $shift]]
        if {$gap < $best_gap - 1e-6} {
            set best $shift
            set best_gap $gap
        }
    }
    list $best $best_gap
}

# The same over a shift and a widening of the channels, both in whole sites
# below one strap pitch
proc strap_shift_widen {channel_command} {
    set site_w [lindex [site_size] 0]
    set best [list 0.0 0.0 [strap_gap [{*}$channel_command 0.0 0.0]]]
    for {set step 0} {$step * $site_w < $::strap_pitch} {incr step} {
        for {set widen_step 0} {$widen_step * $site_w < $::strap_pitch} {incr widen_step} {
            set shift [expr {$step * $site_w}]
            set widen [expr {$widen_step * $site_w}]
            set gap [strap_gap [{*}$channel_command $shift $widen]]
            if {$gap < [lindex $best 2] - 1e-6} {
                set best [list $shift $widen $gap]
            }
        }
    }
    return $best
}

# West edges of a row of facing pairs from x eastward, with the smallest
# worst gap from a channel edge to a strap. Each pair moves by whole sites,
# the first below one strap pitch from x and the others below 1.9 um from the
# last back, so that no row lies between two backs. Each channel widens by
# whole sites below one pitch. A pair's moves fix where its back ends, so
# for each place of that back within a pitch only the best arrangement so
# far is kept. A pair without an east width is a last macro alone, facing
# the open core.
proc align_pairs {x pairs channel back_gap} {
    set site_w [lindex [site_size] 0]
    set pitch_steps [expr {int(ceil($::strap_pitch / $site_w - 1e-6))}]
    set back_steps [expr {int(floor((1.9 - $back_gap) / $site_w)) + 1}]
    set arrangements [list [list 0.0 0 {} ""]]
    foreach pair $pairs {
        lassign $pair west_width east_width
        set best [dict create]
        foreach arrangement $arrangements {
            lassign $arrangement worst moved positions back
            set start [expr {$back eq "" ? $x : $back + $back_gap}]
            set moves [expr {$back eq "" ? $pitch_steps : $back_steps}]
            for {set move 0} {$move < $moves} {incr move} {
                set west [snap_x [expr {$start + $move * $site_w}]]
                set facing [expr {$west + $west_width}]
                set strip [expr {$back eq "" ? [list [list -1.0 $west]] : {}}]
                set widen_steps [expr {$east_width eq "" ? 1 : $pitch_steps}]
                for {set widen 0} {$widen < $widen_steps} {incr widen} {
                    if {$east_width eq ""} {
                        set east ""
                        set end $facing
                        set placed [concat $positions $west]
                    } else {
                        set east [snap_x [expr {$facing + $channel + $widen * $site_w}]]
                        set end [expr {$east + $east_width}]
                        set placed [concat $positions $west $east]
                    }
                    set gap [expr {max($worst, [strap_gap [concat $strip [list [list $facing $east]]]])}]
                    set total [expr {$moved + $move + $widen}]
                    set key [expr {round(fmod($end, $::strap_pitch) / $site_w) % $pitch_steps}]
                    if {![dict exists $best $key]} {
                        dict set best $key [list $gap $total $placed $end]
                        continue
                    }
                    lassign [dict get $best $key] kept_gap kept_total
                    if {$gap < $kept_gap - 1e-6 || ($gap < $kept_gap + 1e-6 && $total < $kept_total)} {
                        dict set best $key [list $gap $total $placed $end]
                    }
                }
            }
        }
        set arrangements [dict values $best]
    }
    set chosen [lindex $arrangements 0]
    foreach arrangement $arrangements {
        lassign $arrangement gap total
        lassign $chosen kept_gap kept_total
        if {$gap < $kept_gap - 1e-6 || ($gap < $kept_gap + 1e-6 && $total < $kept_total)} {
            set chosen $arrangement
        }
    }
    list [lindex $chosen 2] [lindex $chosen 0]
}

# Backs stand at least 0.072 um apart, the M4 spacing to wide metal, which
# the macros' blockages are. Snapped alone they were 10 to 20 nm apart, and
# each pair left the router a marker on each of M1 to M4.
set back_gap 0.072

set arrangement landscape
if {[info exists ::env(FLOORPLAN_ARRANGEMENT)]} {
    set arrangement $::env(FLOORPLAN_ARRANGEMENT)
}

# The portrait arrangement is always aligned to the straps. The landscape
# one only where the build asks for it, so that the layouts built before
# keep their floorplan.
set strap_align [expr {$arrangement eq "portrait"}]
if {[info exists ::env(FLOORPLAN_STRAP_ALIGN)] && $::env(FLOORPLAN_STRAP_ALIGN)} {
    set strap_align 1
}
set ::strap_clearance [expr {$arrangement eq "portrait" ? 0.0 : 0.132}]
set ::strap_pitch 5.4
if {[info exists ::env(CORE_M5_PITCH)]} {
    set ::strap_pitch $::env(CORE_M5_PITCH)
}

if {$arrangement eq "landscape"} {
    # ------------------------------------------------------------------------
    # North row
    # ------------------------------------------------------------------------
    # Rate-map pairs in the west, then coefficient pairs, flush with the north
    # edge. In each pair the west macro faces east (MY) and the east one west
    # (R0), backs together between pairs. The fifth coefficient macro faces east
    # into the open area above the staging columns.
    set row [list]
    foreach index {0 1 2 3} { lappend row [dict get $macros ratemap $index] }
    foreach index {0 1 2 3 4} { lappend row [dict get $macros coeff $index] }

    set north_gap 0.0
    if {$strap_align} {
        set pairs [list]
        foreach {west east} $row {
            lappend pairs [list [lindex [macro_size $west] 0] [expr {$east eq "" ? "" : [lindex [macro_size $east] 0]}]]
        }
        lassign [align_pairs $edge_gap $pairs $channel $back_gap] north_positions north_gap
    }

    set x $edge_gap
    set position 0
    foreach inst $row {
        lassign [macro_size $inst] width height
        set y [expr {$core_h - $height}]
        set orient [expr {$position % 2 == 0 ? "MY" : "R0"}]
        if {$strap_align} {
            set x [lindex $north_positions $position]
        }
        place_macro_at $inst $x $y $orient
        set x [expr {double([[$inst getBBox] xMax] - [$core xMin]) / $dbu}]
        if {$orient eq "MY"} {
            set x [expr {$x + $channel}]
        } else {
            set x [expr {$x + $back_gap}]
        }
        incr position
    }
    set north_row_end [expr {$x - $channel}]
    set north_row_bottom [expr {$core_h - [lindex [macro_size [lindex $row 0]] 1]}]

    # ------------------------------------------------------------------------
    # West band: tile queue in two facing columns
    # ------------------------------------------------------------------------
    set tile_width [lindex [macro_size [dict get $macros tileq 0]] 0]
    proc tile_channels {edge_gap tile_width channel shift widen} {
        set west [snap_x [expr {$edge_gap + $shift}]]
        set east [snap_x [expr {$edge_gap + $shift + $tile_width + $channel + $widen}]]
        list [list -1.0 $west] [list [expr {$west + $tile_width}] $east] [list [expr {$east + $tile_width}] ""]
    }
    set west_shift 0.0
    set west_widen 0.0
    set west_gap 0.0
    if {$strap_align} {
        lassign [strap_shift_widen [list tile_channels $edge_gap $tile_width $channel]] west_shift west_widen west_gap
    }
    set west_column_x [expr {$edge_gap + $west_shift}]
    set east_column_x [expr {$edge_gap + $west_shift + $tile_width + $channel + $west_widen}]

    # The columns stand in the middle of the band below the north row, close to
    # the tile pins along the whole west edge.
    set tile_height [lindex [macro_size [dict get $macros tileq 0]] 1]
    set y [snap_up [expr {($north_row_bottom - 3 * $tile_height) / 2}]]
    foreach index {0 2 4} {
        set inst [dict get $macros tileq $index]
        place_macro_at $inst $west_column_x $y MY
        set y [snap_up [expr {$y + $tile_height}]]
    }
    set west_column_top $y

    set y [snap_up [expr {($north_row_bottom - 2 * $tile_height) / 2}]]
    foreach index {1 3} {
        set inst [dict get $macros tileq $index]
        place_macro_at $inst $east_column_x $y R0
        set y [snap_up [expr {$y + $tile_height}]]
    }

    if {$west_column_top > $north_row_bottom} {
        error "tile queue column reaches the north row"
    }
} elseif {$arrangement eq "portrait"} {
    # ------------------------------------------------------------------------
    # North row
    # ------------------------------------------------------------------------
    # Coefficient pairs centred on the north edge under the setup pins. The
    # fifth memory, whose top word the rate combiner reads, stands at the west
    # end and faces its neighbour; the east end faces east into the open core.
    set row [lmap index {4 3 2 1 0} { dict get $macros coeff $index }]
    set coeff_width [lindex [macro_size [lindex $row 0]] 0]
    set row_width [expr {5 * $coeff_width + 2 * $channel + 2 * $back_gap}]

    proc north_channels {core_w row_width coeff_width channel back_gap shift} {
        set x [snap_x [expr {($core_w - $row_width) / 2 + $shift}]]
        set channels {}
        foreach pair {0 1} {
            set facing [snap_x [expr {$x + $coeff_width + $channel}]]
            lappend channels [list [expr {$x + $coeff_width}] $facing]
            set x [snap_x [expr {$facing + $coeff_width + $back_gap}]]
        }
        return $channels
    }
    lassign [strap_shift [list north_channels $core_w $row_width $coeff_width $channel $back_gap]] north_shift north_gap

    set x [expr {($core_w - $row_width) / 2 + $north_shift}]
    set position 0
    foreach inst $row {
        lassign [macro_size $inst] width height
        set y [expr {$core_h - $height}]
        set orient [expr {$position % 2 == 0 ? "MY" : "R0"}]
        place_macro_at $inst $x $y $orient
        set x [expr {double([[$inst getBBox] xMax] - [$core xMin]) / $dbu}]
        if {$orient eq "MY"} {
            set x [expr {$x + $channel}]
        } else {
            set x [expr {$x + $back_gap}]
        }
        incr position
    }
    set north_row_end [expr {$x - $channel}]
    set north_row_bottom [expr {$core_h - [lindex [macro_size [lindex $row 0]] 1]}]

    # ------------------------------------------------------------------------
    # West band: tile queue and rate map
    # ------------------------------------------------------------------------
    # Both stand as facing columns at the middle of the tile pins, the tile
    # queue at the edge and the rate map back to back east of it, so that the
    # one-cycle rate read from the queue's output runs across one back.
    set middle [expr {$core_h / 2}]
    lassign [macro_size [dict get $macros tileq 0]] tile_width tile_height
    set rate_width [lindex [macro_size [dict get $macros ratemap 0]] 0]

    # The tile queue and the rate map move on their own, so both shifts are
    # searched together. The backs stay under 2 um apart, where the rows'
    # 1 um halo around each macro leaves no row without taps.
    proc west_channels {edge_gap tile_width rate_width channel back_gap tile_shift rate_shift} {
        set tile_west [snap_x [expr {$edge_gap + $tile_shift}]]
        set tile_east_x [expr {$edge_gap + $tile_shift + $tile_width + $channel}]
        set tile_east [snap_x $tile_east_x]
        set rate_west_x [expr {$tile_east_x + $tile_width + $back_gap + $rate_shift}]
        set rate_west [snap_x $rate_west_x]
        list [list [expr {$tile_west + $tile_width}] $tile_east] \
             [list [expr {$rate_west + $rate_width}] [snap_x [expr {$rate_west_x + $rate_width + $channel}]]]
    }
    set site_w [lindex [site_size] 0]
    set west_shift 0.0
    set rate_shift 0.0
    set west_gap [strap_gap [west_channels $edge_gap $tile_width $rate_width $channel $back_gap 0.0 0.0]]
    for {set tile_step 0} {$tile_step * $site_w < 5.4} {incr tile_step} {
        for {set rate_step 0} {$back_gap + ($rate_step + 1) * $site_w < 2.0} {incr rate_step} {
            set gap [strap_gap [west_channels $edge_gap $tile_width $rate_width $channel $back_gap \
                [expr {$tile_step * $site_w}] [expr {$rate_step * $site_w}]]]
            if {$gap < $west_gap - 1e-6} {
                set west_shift [expr {$tile_step * $site_w}]
                set rate_shift [expr {$rate_step * $site_w}]
                set west_gap $gap
            }
        }
    }
    set rate_gap $west_gap

    set west_column_x [expr {$edge_gap + $west_shift}]
    set east_column_x [expr {$west_column_x + $tile_width + $channel}]

    set y [snap_up [expr {$middle - 1.5 * $tile_height}]]
    foreach index {0 2 4} {
        place_macro_at [dict get $macros tileq $index] $west_column_x $y MY
        set y [snap_up [expr {$y + $tile_height}]]
    }
    set west_column_top $y

    set y [snap_up [expr {$middle - $tile_height}]]
    foreach index {1 3} {
        place_macro_at [dict get $macros tileq $index] $east_column_x $y R0
        set y [snap_up [expr {$y + $tile_height}]]
    }

    set rate_height [lindex [macro_size [dict get $macros ratemap 0]] 1]
    set rate_west_x [expr {$east_column_x + $tile_width + $back_gap + $rate_shift}]
    set rate_east_x [expr {$rate_west_x + $rate_width + $channel}]
    foreach column {west east} indexes {{0 2} {1 3}} {
        set y [snap_up [expr {$middle - $rate_height}]]
        foreach index $indexes {
            if {$column eq "west"} {
                place_macro_at [dict get $macros ratemap $index] $rate_west_x $y MY
            } else {
                place_macro_at [dict get $macros ratemap $index] $rate_east_x $y R0
            }
            set y [snap_up [expr {$y + $rate_height}]]
        }
    }
    set rate_top $y

    if {$west_column_top > $north_row_bottom || $rate_top > $north_row_bottom} {
        error "west band reaches the north row"
    }
} else {
    error "unknown floorplan arrangement $arrangement"
}

# ----------------------------------------------------------------------------
# East band: staging in two facing columns around the output stage
# ----------------------------------------------------------------------------
set staging_width [lindex [macro_size [dict get $macros staging 0]] 0]
set staging_east_x [expr {$core_w - $edge_gap - $staging_width}]
set east_shift 0.0
set east_widen 0.0
set east_gap 0.0
proc east_channels {core_w edge_gap staging_width channel shift {widen 0.0}} {
    set east [expr {$core_w - $edge_gap - $staging_width - $shift}]
    set west [snap_x [expr {$east - $channel - $widen - $staging_width}]]
    list [list [expr {$west + $staging_width}] [snap_x $east]] [list "" $west]
}
if {$arrangement eq "portrait"} {
    lassign [strap_shift [list east_channels $core_w $edge_gap $staging_width $channel]] east_shift east_gap
} elseif {$strap_align} {
    lassign [strap_shift_widen [list east_channels $core_w $edge_gap $staging_width $channel]] east_shift east_widen east_gap
}
set staging_east_x [expr {$staging_east_x - $east_shift}]
set staging_west_x [expr {$staging_east_x - $channel - $east_widen - $staging_width}]

# Both columns stand in the middle of the east edge, beside the quad pins.
set staging_height [lindex [macro_size [dict get $macros staging 0]] 1]
set staging_bottom [snap_up [expr {($core_h - 3 * $staging_height) / 2}]]
foreach column {west east} indexes {{0 2 4} {1 3 5}} {
    set y $staging_bottom
    foreach index $indexes {
        set inst [dict get $macros staging $index]
        if {$column eq "west"} {
            place_macro_at $inst $staging_west_x $y MY
        } else {
            place_macro_at $inst $staging_east_x $y R0
        }
        set y [snap_up [expr {$y + $staging_height}]]
    }
}
set staging_top $y

if {$staging_top > $north_row_bottom && $north_row_end > $staging_west_x - 2.0} {
    error "north row runs into the staging columns; widen the outline"
}

# ----------------------------------------------------------------------------
# Monitor keep-out
# ----------------------------------------------------------------------------
# 10 x 10 um plus a 2 um halo, centred at 60% of the die's width and 40% of
# its height, kept free of cells and of every signal and supply layer up to
# M7.
set die [$block getDieArea]
set keepout_size 14.0
set keepout_x [expr {0.6 * [$die dx] / $dbu - $keepout_size / 2}]
set keepout_y [expr {0.4 * [$die dy] / $dbu - $keepout_size / 2}]
# Rounded outward to the database grid, so the blockages cover the exact
# keep-out on any outline.
set keepout [list [expr {int(floor($keepout_x * $dbu))}] [expr {int(floor($keepout_y * $dbu))}] \
        [expr {int(ceil(($keepout_x + $keepout_size) * $dbu))}] \
        [expr {int(ceil(($keepout_y + $keepout_size) * $dbu))}]]

odb::dbBlockage_create $block {*}$keepout
set tech [ord::get_db_tech]

# Rows are cut at the keep-out too, or the taps and the supply rails would
# still be laid across it. One more row goes on each side, since the rails
# that it shares with the keep-out's rows are clipped at the blockage and
# would leave its taps unconnected.
lassign $keepout keepout_x1 keepout_y1 keepout_x2 keepout_y2
set row_dy [[[lindex [$block getRows] 0] getSite] getHeight]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $keepout_y1 - $row_dy || [$box yMin] >= $keepout_y2 + $row_dy ||
        [$box xMax] <= $keepout_x1 || [$box xMin] >= $keepout_x2} {
        continue
    }
    set site    [$row getSite]
    set site_dx [$site getWidth]
    set name    [$row getName]
    set orient  [$row getOrient]
    set row_x   [$box xMin]
    set row_y   [$box yMin]
    set row_end [$box xMax]
    odb::dbRow_destroy $row

    set west_sites [expr {($keepout_x1 - $row_x) / $site_dx}]
    if {$west_sites > 0} {
        odb::dbRow_create $block ${name}_west $site $row_x $row_y $orient HORIZONTAL \
            $west_sites $site_dx
    }
    set east_x [expr {$row_x + int(ceil(double($keepout_x2 - $row_x) / $site_dx)) * $site_dx}]
    set east_sites [expr {($row_end - $east_x) / $site_dx}]
    if {$east_sites > 0} {
        odb::dbRow_create $block ${name}_east $site $east_x $row_y $orient HORIZONTAL \
            $east_sites $site_dx
    }
}

foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    odb::dbObstruction_create $block [$tech findLayer $layer] {*}$keepout
}

if {$arrangement eq "portrait"} {
    puts [format "floorplan: columns moved %.3f um (north row), %.3f and %.3f um (tile queue, rate map) and\
        %.3f um (staging), channel edges within %.2f, %.2f, %.2f and %.2f um of a strap" \
        $north_shift $west_shift $rate_shift $east_shift $north_gap $west_gap $rate_gap $east_gap]
} elseif {$strap_align} {
    puts [format "floorplan: north row from %.3f um, tile queue moved %.3f um and widened %.3f um, staging\
        moved %.3f um and widened %.3f um, channel edges within %.2f, %.2f and %.2f um of a strap" \
        [lindex $north_positions 0] $west_shift $west_widen $east_shift $east_widen $north_gap $west_gap $east_gap]
}
puts "floorplan: north row ends at [format %.2f $north_row_end] um,\
      staging at [format %.2f $staging_west_x] um, keep-out at\
      [format {%.2f %.2f} $keepout_x $keepout_y] um"

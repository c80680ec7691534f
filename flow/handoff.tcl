# ============================================================================
# handoff.tcl : hand-off views of the routed block
# ============================================================================

set routed   $::env(ROUTED)
set out      $::env(HANDOFF_DIR)
# Each speed grade keeps its mode constraints in a folder of its own.
set sdc_dir  [expr {[info exists ::env(CONSTRAINTS_DIR)] ? $::env(CONSTRAINTS_DIR) : "constraints"}]

read_db $routed.odb

# ----------------------------------------------------------------------------
# Timing view of one mode and corner
# ----------------------------------------------------------------------------
# With several corners loaded, the fast view has been seen to take the slow
# corner's clock to output, so each corner is written in a session of its
# own.
if {$::env(HANDOFF_VIEW) eq "timing"} {
    set corner   $::env(CORNER)
    set mode     $::env(MODE)
    set lib_dir  $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    set process  [dict get {slow SS typical TT fast FF} $corner]
    foreach vt {LVT RVT SLVT} {
        read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
        read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
    }

    # The macros have typical views only, which every corner reads.
    foreach macro {fakeram7_256x32 fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64} {
        read_liberty $lib_dir/$macro.lib
    }

    read_spef $routed.spef
    set ::clock_tree_built 1
    set ::views_mode $mode
    set ::views_dir  $sdc_dir
    read_sdc constraints/cps_interp_views.sdc
    report_checks -path_delay max -format end -group_path_count 1
    # The func views keep the plain names; the test modes' carry the mode.
    set name [expr {$mode eq "func" ? $corner : "${mode}_$corner"}]
    write_timing_model -library_name cps_interp_$name -cell_name cps_interp $out/cps_interp_$name.lib
    exit
}

# ----------------------------------------------------------------------------
# Constraints of one mode
# ----------------------------------------------------------------------------
# Both corners and the extracted parasitics are loaded as sign-off loads
# them, so the port budgets count from the register nearest the mean clock
# arrival of the final tree at SS and at FF.
if {$::env(HANDOFF_VIEW) eq "constraints"} {
    set mode     $::env(MODE)
    set lib_dir  $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    define_corners slow fast
    foreach corner {slow fast} process {SS FF} {
        foreach vt {LVT RVT SLVT} {
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
        }
        foreach macro {fakeram7_256x32 fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64} {
            read_liberty -corner $corner $lib_dir/$macro.lib
        }
        read_spef -corner $corner $routed.spef
    }

    set ::clock_tree_built 1
    read_sdc $sdc_dir/cps_interp_$mode.sdc
    # The func constraints keep the plain name, as the func views do.
    set name [expr {$mode eq "func" ? "cps_interp.sdc" : "cps_interp_$mode.sdc"}]
    write_sdc -no_timestamp $out/$name
    exit
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/cps_interp.v

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set die      [$block getDieArea]
set die_box  [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

write_abstract_lef -bloat_occupied_layers $out/cps_interp_whole.lef

# The writer blocks every used layer over the whole die, the pins included,
# which leaves the top no way into them. Each layer is rebuilt as the die
# less its pin shapes, grown by the layer's spacing, and every layer under
# M8 also leaves the monitor keep-out open.
set openings [dict create]
foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            set layer [$box getTechLayer]
            set grow  [$layer getSpacing]
            dict lappend openings [$layer getName] [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
                                                        [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
        }
    }
}

set blockages [$block getBlockages]
if {[llength $blockages] != 1} {
    error "handoff: the monitor keep-out should be the one placement blockage, found [llength $blockages]"
}
set keepout [[lindex $blockages 0] getBBox]
set keepout [list [$keepout xMin] [$keepout yMin] [$keepout xMax] [$keepout yMax]]

# Rectangles that cover box less holes, in slabs between the holes' x edges.
proc cut_holes {box holes} {
    lassign $box x1 y1 x2 y2
    set edges [list $x1 $x2]
    set inside {}
    foreach hole $holes {
        lassign $hole hx1 hy1 hx2 hy2
        if {$hx2 <= $x1 || $hx1 >= $x2 || $hy2 <= $y1 || $hy1 >= $y2} {
            continue
        }
        set hx1 [expr {max($hx1, $x1)}]
        set hx2 [expr {min($hx2, $x2)}]
        lappend inside [list $hx1 [expr {max($hy1, $y1)}] $hx2 [expr {min($hy2, $y2)}]]
        lappend edges $hx1 $hx2
    }
    set edges [lsort -integer -unique $edges]

    set pieces {}
    set slab_left $x1
    set slab_free [list [list $y1 $y2]]
    foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
        set spans {}
        foreach hole $inside {
            lassign $hole hx1 hy1 hx2 hy2
            if {$hx1 <= $left && $hx2 >= $right} {
                lappend spans [list $hy1 $hy2]
            }
        }
        set free {}
        set y $y1
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span low high
            if {$low > $y} {
                lappend free [list $y $low]
            }
            set y [expr {max($y, $high)}]
        }
        if {$y < $y2} {
            lappend free [list $y $y2]
        }
        if {$free ne $slab_free} {
            if {$left > $slab_left} {
                foreach span $slab_free {
                    lappend pieces [list $slab_left [lindex $span 0] $left [lindex $span 1]]
                }
            }
            set slab_left $left
            set slab_free $free
        }
    }
    foreach span $slab_free {
        lappend pieces [list $slab_left [lindex $span 0] $x2 [lindex $span 1]]
    }
    return $pieces
}

set source [open $out/cps_interp_whole.lef]
set lines  [split [read -nonewline $source] \n]
close $source

set target [open $out/cps_interp.lef w]
set inside_obs 0
foreach line $lines {
    if {[string trim $line] eq "OBS"} {
        set inside_obs 1
        puts $target $line
        continue
    }
    if {$inside_obs && [string trim $line] eq "END"} {
        set inside_obs 0
    }
    if {$inside_obs} {
        if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
            set holes [expr {[dict exists $openings $layer] ? [dict get $openings $layer] : {}}]
            if {$layer ni {M8 M9}} {
                lappend holes $keepout
            }
            puts $target $line
            foreach piece [cut_holes $die_box $holes] {
                puts $target "     RECT  [join [lmap value $piece { expr {double($value) / $dbu} }]] ;"
            }
        }
        continue
    }
    puts $target $line
}
close $target
file delete $out/cps_interp_whole.lef

# ----------------------------------------------------------------------------
# Pin order by edge
# ----------------------------------------------------------------------------
set rows {}
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
        continue
    }
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {[$box xMin] == [lindex $die_box 0]} {
                set edge west
                set along $y
            } elseif {[$box xMax] == [lindex $die_box 2]} {
                set edge east
                set along $y
            } elseif {[$box yMin] == [lindex $die_box 1]} {
                set edge south
                set along $x
            } elseif {[$box yMax] == [lindex $die_box 3]} {
                set edge north
                set along $x
            } else {
                error "handoff: pin [$term getName] lies off the die edge"
            }
            lappend rows [list $edge $along [$term getName] [$term getIoType] \
                              [[$box getTechLayer] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        }
    }
}

set target [open $out/cps_interp_pins.txt w]
puts $target "# Generated by flow/handoff.tcl from $routed.odb, do not edit"
puts $target "# Pins run south to north on the west and east edges, west to east on the"
puts $target "# north and south edges, with the centre of each pin in um."
puts $target [format "%-6s %5s  %-18s %-7s %-5s %10s %10s" "#edge" order pin direction layer x y]
foreach edge {west north east south} {
    set order 0
    foreach row [lsort -integer -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
        lassign $row edge along name direction layer x y
        puts $target [format "%-6s %5d  %-18s %-7s %-5s %10.3f %10.3f" $edge [incr order] $name $direction $layer $x $y]
    }
}
close $target

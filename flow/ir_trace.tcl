# ============================================================================
# ir_trace.tcl : stock IR analysis of the routed block, changed inputs
# ============================================================================

# SESSION stock takes the timer's power at SS, as the stock final report
# does. SESSION workload takes the workload's power per instance from
# POWER_FILE instead. Each feeds the rails first at their pins, as the
# stock report does, and then from a file of sources on the M9 straps.
set session $::env(SESSION)
set out_dir $::env(OUT_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set macros {fakeram7_256x32 fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64}

# ----------------------------------------------------------------------------
# Design as the stock final report loads it
# ----------------------------------------------------------------------------
# Both corners are defined, as in the flow. With the slow corner alone the
# stock analysis reads about a third less drop.
define_corners slow fast
if {$session eq "stock"} {
    foreach {corner tag} {slow SS fast FF} {
        foreach vt {LVT RVT SLVT} {
            foreach lib [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                             OA_${vt}_${tag}_nldm_211120.lib.gz SEQ_${vt}_${tag}_nldm_220123.lib \
                             SIMPLE_${vt}_${tag}_nldm_211120.lib.gz] {
                read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_$lib
            }
        }
        foreach macro $macros {
            read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
        }
    }
} else {
    # Where a cell has Liberty the solver draws its current from the
    # timer's power, whatever set_pdnsim_inst_power gave it (the reported
    # total still sums the set powers). The units are therefore taken from
    # a memory's Liberty that no instance uses.
    foreach corner {slow fast} {
        read_liberty -corner $corner $platform/lib/NLDM/fakeram7_64x21.lib
    }
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF_FILE)

source $platform/setRC.tcl
source flow/supply_rc.tcl
if {$session eq "stock"} {
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
    read_spef $::env(SPEF_FILE)
}

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Analyses
# ----------------------------------------------------------------------------
# The solver of a net is kept between analyses with the supply it was
# built with, so it is cleared before each one.
proc analyze {name volts args} {
    foreach net {VDD VSS} {
        psm::clear_solvers
        set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $volts : 0}]
        puts "ir_trace analysis $name net $net"
        analyze_power_grid -net $net -voltage_file $::out_dir/${name}_$net.csv {*}$args
    }
}

# The workload's power per instance at TT, each macro's specified power on
# top. Currents are power over supply, so these runs take the TT 0.7 V.
proc set_workload_power {} {
    set table [open $::env(POWER_FILE)]
    gets $table header
    if {[lindex [split $header \t] 0] ne "instance" || [lindex [split $header \t] end] ne "total_w"} {
        error "$::env(POWER_FILE) is not a power table by instance"
    }
    while {[gets $table line] >= 0} {
        set fields [split $line \t]
        set power([lindex $fields 0]) [lindex $fields end]
    }
    close $table
    array set macro_mw $::env(MACRO_POWER)

    set total 0.0
    set count 0
    foreach inst [$::block getInsts] {
        # DEF names keep their escapes, the table's do not
        set name [string map {\\ {}} [$inst getName]]
        if {![info exists power($name)]} {
            error "no power for instance $name in $::env(POWER_FILE)"
        }
        set watts $power($name)
        set master [[$inst getMaster] getName]
        if {[info exists macro_mw($master)]} {
            set watts [expr {$watts + $macro_mw($master) * 1e-3}]
        } elseif {[[$inst getMaster] getType] eq "BLOCK"} {
            error "no specified power for macro $master"
        }
        set_pdnsim_inst_power -inst [$inst getName] -power $watts
        set total [expr {$total + $watts}]
        incr count
        unset power($name)
    }
    if {[array size power] > 0} {
        error "[array size power] instances of $::env(POWER_FILE) are not in the design"
    }
    puts [format "ir_trace workload power %.4f W over %d instances" $total $count]
}

# The solver feeds a net over its pins whatever -source_type says, so the
# pins must become plain wires before a source file can take over.
proc unpin {net} {
    set wire [odb::dbSWire_create $net ROUTED]
    foreach term [$net getBTerms] {
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                odb::dbSBox_create $wire [$box getTechLayer] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
            }
            odb::dbBPin_destroy $pin
        }
    }
}

# Square sources as wide as the strap, either stepped along its whole
# length or at its two ends only.
proc write_sources {net volts reach file} {
    set units [$::block getDbUnitsPerMicron]
    set straps {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set straps [lsort -unique $straps]
    if {[llength $straps] == 0} {
        error "[$net getName] has no M9 strap"
    }

    set channel [open $file w]
    set count 0
    foreach strap $straps {
        lassign $strap x0 y0 x1 y1
        set width [expr {$x1 - $x0}]
        set steps [expr {int(ceil(double($y1 - $y0) / $width))}]
        set centres {}
        for {set step 0} {$step < $steps} {incr step} {
            lappend centres [expr {min($y0 + ($step + 0.5) * $width, $y1 - 0.5 * $width)}]
        }
        if {$reach eq "ends"} {
            set centres [list [lindex $centres 0] [lindex $centres end]]
        }
        foreach y $centres {
            puts $channel [format "%.4f, %.4f, %.4f, %s" [expr {($x0 + $x1) / 2.0 / $units}] \
                [expr {double($y) / $units}] [expr {double($width) / $units}] $volts]
            incr count
        }
    }
    close $channel
    puts "ir_trace sources [$net getName] $reach: [llength $straps] M9 straps, $count sources"
}

proc analyze_fed {name volts reach} {
    foreach net {VDD VSS} {
        psm::clear_solvers
        set file $::out_dir/${name}_$net.vsrc
        write_sources [$::block findNet $net] [expr {$net eq "VDD" ? $volts : 0}] $reach $file
        set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $volts : 0}]
        puts "ir_trace analysis $name net $net"
        analyze_power_grid -net $net -voltage_file $::out_dir/${name}_$net.csv -vsrc $file
    }
}

foreach net {VDD VSS} {
    if {[llength [[$block findNet $net] getBTerms]] == 0} {
        error "$net has no pins"
    }
}
switch $session {
    stock {
        analyze stock 0.63
        foreach net {VDD VSS} {
            unpin [$block findNet $net]
        }
        analyze_fed straps 0.63 length
    }
    workload {
        set_workload_power
        analyze workload 0.7
        foreach net {VDD VSS} {
            unpin [$block findNet $net]
        }
        analyze_fed workload_straps 0.7 length
        analyze_fed workload_ends 0.7 ends
    }
    default {
        error "SESSION must be stock or workload"
    }
}
puts "ir_trace session $session done"

# ============================================================================
# eco_target.tcl : patched netlist with the released scan chains
# ============================================================================

set platform_lef $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform_lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $platform_lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram7_256x32 fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64} {
    read_lef $platform_lef/$macro.lef
}
read_verilog $::env(SYNTH_NETLIST)
link_design cps_interp

source flow/scan_swap.tcl

# ----------------------------------------------------------------------------
# Released chains
# ----------------------------------------------------------------------------
# The patched netlist gets the scan order of the routed block, so that the
# netlist update keeps every link and its hold buffers. A register that the
# release lacks keeps its scan input open until it is placed and stitched.
set block [ord::get_db_block]

proc port_net {block name} {
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        error "no port $name"
    }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_net"]
        $port connect $net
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

set chains [open $::env(CHAINS_FILE)]
set stitched 0
while {[gets $chains line] >= 0} {
    if {[string match "#*" $line]} {
        continue
    }
    # Flop names hold backslashes, so the line is split as text.
    set fields [regexp -all -inline {\S+} $line]
    set chain [lindex $fields 0]
    set net [port_net $block "scan_in\[$chain\]"]
    foreach name [lrange $fields 2 end] {
        set flop [$block findInst $name]
        if {$flop eq "NULL"} {
            error "chain $chain: no flop $name in the patched netlist"
        }
        [$flop findITerm SI] connect $net
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$flop getName]_scan"]
            [$flop findITerm QN] connect $net
        }
        incr stitched
    }
    set output [$block findBTerm "scan_out\[$chain\]"]
    set old [$output getNet]
    $output disconnect
    if {$old ne "NULL"} {
        prune $old
    }
    $output connect $net
}
close $chains

set open_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
        lappend open_flops [$inst getName]
    }
}
puts "eco_target: $stitched flops in the released chains, [llength $open_flops] to stitch after placement"
foreach name $open_flops {
    puts "eco_target: new flop $name"
}

write_verilog $::env(TARGET_FILE)

# ============================================================================
# macro_setup.tcl : setup slack estimate at every macro input pin
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set macros   {fakeram7_256x32 fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64}

set spef_file ""
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
    set spef_file $::env(SPEF_FILE)
}
foreach file [list $::env(DEF_FILE) $::env(SDC_FILE) {*}$spef_file] {
    if {![file readable $file]} {
        puts "macro_setup: cannot read $file"
        exit 1
    }
}

# ----------------------------------------------------------------------------
# Views at the slow corner
# ----------------------------------------------------------------------------
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}

# The kit's Liberty files raise one warning a timing group from an output.
suppress_message STA 1212
foreach flavour {LVT RVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz
}
foreach macro $macros {
    read_liberty $platform/lib/NLDM/$macro.lib
}

read_def $::env(DEF_FILE)

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------
# Clocks are propagated once a tree stands between the clock port and the
# registers. On a placed design the port drives them directly, and clocks
# stay ideal. A routed design is timed on its extracted parasitics.
set block [ord::get_db_block]
set direct 0
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isSequential]} {
        incr direct
    }
}
set ::clock_tree_built [expr {$direct == 0}]
set clocks [expr {$::clock_tree_built ? "propagated clocks" : "ideal clocks"}]

read_sdc $::env(SDC_FILE)
if {$spef_file ne ""} {
    read_spef $spef_file
    set wires "extracted parasitics"
} else {
    source $platform/setRC.tcl

    # The platform prices clock wires at 51 ohm/um, which put a routed tree's
    # arrivals 60 ps late on average. The router lays the trunks on M6 and M7,
    # so clock nets are priced on M7. Ideal clocks ignore this setting.
    set_wire_rc -clock -layer M7
    estimate_parasitics -placement
    set wires "placement parasitics"
}

# ----------------------------------------------------------------------------
# Slack to each input pin
# ----------------------------------------------------------------------------
set output [open $::env(REPORT_FILE) w]
puts $output "# Flow estimate of setup slack at the macro inputs, func mode, SS, $wires, $clocks"
puts $output "# design $::env(DEF_FILE), constraints $::env(SDC_FILE)[expr {$spef_file ne "" ? ", parasitics $spef_file" : ""}]"
puts $output "# pin\tslack_ps"

set pins 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq ""} {
            puts $output "[$inst getName]/[[$iterm getMTerm] getName]\tmissing"
            continue
        }
        if {[sta::is_clock $pin]} {
            continue
        }
        set value [sta::pin_sim_logic_value $pin]
        if {$value in {0 1}} {
            puts $output "[get_full_name $pin]\tconstant"
        } else {
            set slack [get_property $pin slack_max]
            puts $output "[get_full_name $pin]\t$slack"
        }
        incr pins
    }
}
# Enables of the macro clock gates, which the same margin holds
foreach inst [$block getInsts] {
    if {![regexp {^u_\w+\.u_(read_|write_)?clock_gate\.u_icg$} [$inst getName]]} {
        continue
    }
    set pin [get_pins -quiet "[$inst getName]/ENA"]
    if {$pin eq ""} {
        puts $output "[$inst getName]/ENA\tmissing"
        continue
    }
    puts $output "[get_full_name $pin]\t[get_property $pin slack_max]"
    incr pins
}

puts $output "# end, $pins pins"
close $output
puts "macro_setup: $pins macro input pins written to $::env(REPORT_FILE)"

# ============================================================================
# path_classes.tcl : worst setup slack by path class at SS
# ============================================================================
# openroad -exit flow/path_classes.tcl, with DEF_FILE, SDC_FILE, REPORT_FILE
# and, for a routed design, SPEF_FILE in the environment.

set platform $::env(FLOW_HOME)/platforms/asap7
set macros   {fakeram7_256x32 fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64}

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
# As the macro input estimate takes them: ideal clocks until a tree stands,
# clock wires priced on M7 without extracted parasitics.
set block [ord::get_db_block]
set direct 0
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isSequential]} {
        incr direct
    }
}
set ::clock_tree_built [expr {$direct == 0}]
read_sdc $::env(SDC_FILE)
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
    read_spef $::env(SPEF_FILE)
    set wires "extracted parasitics"
} else {
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M7
    estimate_parasitics -placement
    set wires "placement parasitics"
}

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------
proc macro_inputs {pattern} {
    set pins {}
    foreach pin [get_pins -quiet $pattern] {
        if {[get_property $pin direction] eq "input" && ![sta::is_clock $pin]} {
            lappend pins $pin
        }
    }
    return $pins
}

set classes [list \
    rate_read       [list -to [macro_inputs u_ratemap*.u_macro/*]] \
    coefficient_bus [list -from [get_cells u_coeff*.u_macro]] \
    lanes           [list -to [get_cells u_lane*]] \
    tile_inputs     [list -from [get_ports tile_*]] \
    tile_outputs    [list -to [get_ports tile_*]] \
    setup_inputs    [list -from [get_ports setup_*]] \
    setup_outputs   [list -to [get_ports setup_*]] \
    quad_inputs     [list -from [get_ports quad_*]] \
    quad_outputs    [list -to [get_ports quad_*]] \
    macro_inputs    [list -to [macro_inputs u_*.u_macro/*]] \
    gate_enables    [list -to [get_pins -quiet *clock_gate.u_icg/ENA]] \
    all             {}]

set report [open $::env(REPORT_FILE) w]
puts $report "# Worst setup slack by class, func mode, SS, $wires, [expr {$::clock_tree_built ? "propagated" : "ideal"} ] clocks"
puts $report "# design $::env(DEF_FILE)"
puts $report [format "%-16s %9s  %s" class slack_ps "endpoint (startpoint)"]
foreach {class arguments} $classes {
    set ends [find_timing_paths {*}$arguments -path_delay max -group_path_count 1]
    if {![llength $ends]} {
        puts $report [format "%-16s %9s  %s" $class none "no path found"]
        continue
    }
    set worst [lindex [lsort -real -index 0 [lmap end $ends { list [get_property $end slack] $end }]] 0]
    lassign $worst slack end
    puts $report [format "%-16s %9.1f  %s (%s)" $class $slack [get_full_name [get_property $end endpoint]] \
        [get_full_name [get_property $end startpoint]]]
}
close $report

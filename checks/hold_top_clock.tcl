# ============================================================================
# hold_top_clock.tcl : FF hold inside the block under a top's clock edge
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set macros   {fakeram7_256x32 fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64}

# ----------------------------------------------------------------------------
# Views at the fast corner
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
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_FF_nldm_220123.lib
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${flavour}_FF_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${flavour}_FF_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${flavour}_FF_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${flavour}_FF_nldm_211120.lib.gz
}
foreach macro $macros {
    read_liberty $platform/lib/NLDM/$macro.lib
}

read_def $::env(DEF_FILE)
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# ----------------------------------------------------------------------------
# Worst hold between registers and macros, clock edge as the top gives it
# ----------------------------------------------------------------------------
# The block's constraints drive clk from a BUFx4 cell with a sharp input.
# At the top the edge comes from the top's own tree, slower and later. The
# late part is common to launch and capture, so the edge rate is swept, on
# the input of that driver and with weaker drivers. Port paths are left
# out, because the top times them against its own registers.
set internal [concat [all_registers] [get_cells -filter "is_macro == 1" *]]
proc worst_hold {} {
    global internal
    set path [lindex [find_timing_paths -path_delay min -from $internal -to $internal] 0]
    if {$path eq ""} {
        error "no internal hold path"
    }
    return [get_property $path slack]
}

set output [open $::env(REPORT_FILE) w]
puts $output "# FF hold between registers and macros, func mode, against the clock edge at clk"
puts $output "# design $::env(DEF_FILE), parasitics $::env(SPEF_FILE)"
puts $output "# driver\tinput_slew_ps\tclk_slew_ps\tworst_hold_ps"
foreach driver {BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_L} {
    foreach slew {0 20 40 80} {
        set_driving_cell -lib_cell $driver -pin Y -input_transition_rise $slew -input_transition_fall $slew [get_ports clk]
        set hold [worst_hold]
        set edge [get_property [get_pins clkbuf_0_clk/A] slew_max]
        puts $output "$driver\t$slew\t[format %.2f $edge]\t[format %.2f $hold]"
        flush $output
    }
}
close $output

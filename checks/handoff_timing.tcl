# ============================================================================
# handoff_timing.tcl : port setup and clock to output of one corner
# ============================================================================

set corner  $::env(CORNER)
set mode    $::env(MODE)
set session $::env(SESSION)
# The mode's period and the values its constraints hold the test inputs at:
# test_mode, scan_en and bist_en. CORE_PERIOD sets the func and bist period
# of a speed grade; shift runs at 4000 ps in every grade.
set core_period [expr {[info exists ::env(CORE_PERIOD)] ? $::env(CORE_PERIOD) : 943}]
set modes [dict create \
    func  [list $core_period {0 0 0}] \
    shift [list 4000         {1 1 0}] \
    bist  [list $core_period {0 0 1}]]
if {![dict exists $modes $mode]} {
    error "handoff_timing: no mode $mode"
}
lassign [dict get $modes $mode] period held

# ----------------------------------------------------------------------------
# Routed DEF, or the view inside a wrapper
# ----------------------------------------------------------------------------
if {$session eq "routed"} {
    set platform $::env(FLOW_HOME)/platforms/asap7
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavour {L R SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    foreach macro {fakeram7_256x32 fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64} {
        read_lef $platform/lef/$macro.lef
    }

    set lib_dir $platform/lib/NLDM
    set process [dict get {slow SS typical TT fast FF} $corner]
    foreach vt {LVT RVT SLVT} {
        read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
        read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
    }
    foreach macro {fakeram7_256x32 fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64} {
        read_liberty $lib_dir/$macro.lib
    }

    read_def $::env(DEF_FILE)
    read_spef $::env(SPEF_FILE)
    report_parasitic_annotation
} else {
    read_liberty $::env(VIEW_FILE)
    read_verilog $::env(WRAPPER_FILE)
    link_design handoff_top
}

# ----------------------------------------------------------------------------
# Clock and mode
# ----------------------------------------------------------------------------
create_clock -name clk -period $period [get_ports clk]
set_propagated_clock [get_clocks clk]
foreach port {test_mode scan_en bist_en} value $held {
    set_case_analysis $value [get_ports $port]
}

# The view's checks already hold the block's derates, but its delay arcs
# are written without them and take the top's. Both sessions therefore get
# the global derates, and only the routed one the macros' own.
set_timing_derate -early 0.95
set_timing_derate -late  1.05
if {$session eq "routed"} {
    foreach macro {fakeram7_256x32 fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64} {
        set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
        set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */$macro]
    }
}

# ----------------------------------------------------------------------------
# Ports at zero delay, undriven, into the specification's 5 fF
# ----------------------------------------------------------------------------
set_input_delay  0 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 0 -clock clk [all_outputs]
set_load 5 [all_outputs]

report_checks -path_delay max -format end -group_path_count 1

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
# With the ports at zero delay, an input's setup slack is its required
# time, so the period less it is the setup time at the port, and its hold
# time is the negated hold slack. An output's clock to output is the period
# less its setup slack, and its early clock to output its hold slack. A port
# without a path reads a slack of 0 in some timers and INF in others.
proc figure {port side late} {
    upvar period period
    set slack [get_property $port [expr {$late ? "slack_max" : "slack_min"}]]
    if {![string is double -strict $slack] || abs($slack) > 1e20 ||
        ($slack == 0 && ![llength [find_timing_paths $side $port -path_delay [expr {$late ? "max" : "min"}]]])} {
        return untimed
    }
    if {$side eq "-from"} {
        return [format %.2f [expr {$late ? $period - $slack : -$slack}]]
    }
    return [format %.2f [expr {$late ? $period - $slack : $slack}]]
}

if {$session eq "routed"} {
    set pins [lmap port [get_ports *] { list [get_full_name $port] [get_property $port direction] $port }]
} else {
    set pins [lmap pin [get_pins u_block/*] {
        set name [get_property $pin lib_pin_name]
        list $name [get_property $pin direction] [get_ports $name]
    }]
}

set target [open $::env(FIGURES_FILE) w]
puts $target "# port direction late_ps early_ps ($session, $corner)"
foreach entry [lsort -dictionary -index 0 $pins] {
    lassign $entry name direction port
    if {$name eq "clk"} {
        continue
    }
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    puts $target "$name [string toupper $direction] [figure $port $side 1] [figure $port $side 0]"
}
close $target

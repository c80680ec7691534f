# ============================================================================
# synth.tcl : gate synthesis of cps_interp at the slow corner
# ============================================================================
# gatesyn tools/synth.tcl OUT_DIR FILE_LIST LANES THREADS SDC_FILE

lassign $argv out_dir file_list lanes threads sdc_file

set_thread_count $threads

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# LVT comes first, so it sets the units and is the main flavour.
foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}

foreach macro {fakeram7_256x32 fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64} {
    read_liberty $lib_dir/$macro.lib
}

# Barred cells
# The platform bars the weak and fractional sizes. The flops with a Q pin,
# the flops with an asynchronous set or clear and the latches have no scan
# twin, so they are barred too and every flop can become an SDFH later.
# Flops stay in LVT, the main flavour.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQNx1* DHLx* DLLx* DFFHQN*_R DFFHQN*_SL}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set sources {}
set list_dir [file dirname $file_list]
foreach line [split [string trim [read [open $file_list]]] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "//*" $line] || [string match "#*" $line]} {
        continue
    }
    # Behavioural macro models are for simulation only.
    if {[string match "*rtl/macros/*" $line]} {
        continue
    }
    lappend sources $line
}

read_rtl -top cps_interp -parameter LANES=$lanes {*}$sources

# Register handling
# Registers keep their names and stay even where constant or equal, so that
# the register-level checks can pair them, and never store the complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir constraints -read_dir /opt/signoff $sdc_file

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
# A leakage price that keeps SLVT under 28% of the cells.
set_layout_estimate -figures {leak_price 0.15}

synthesize -stages $out_dir/stages

report_results
write_netlist $out_dir/cps_interp.v
report_cell_usage -flat > $out_dir/cell_usage.txt
report_design_area > $out_dir/area.txt

# Cells by threshold flavour
set flavours {L 0 R 0 SL 0}
set cells 0
foreach cell [get_cells *] {
    incr cells
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [get_property $cell ref_name] -> flavour]} {
        dict incr flavours $flavour
    }
}
set counts [open $out_dir/cell_counts.txt w]
puts $counts "cells_synthesized  $cells"
dict for {flavour count} $flavours {
    puts $counts [format "cells_%-12s %d (%.1f%%)" $flavour $count [expr {100.0 * $count / $cells}]]
}
close $counts

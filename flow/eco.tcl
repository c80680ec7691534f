# ============================================================================
# eco.tcl : timing repair on the routed block, then fill cells
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Router markers
# ----------------------------------------------------------------------------
# Detailed routing left one marker in the portrait build, a clock wire too
# close to the monitor keep-out's blockage, which its own repair passes
# did not clear. The nets of any marker are routed again from scratch.
# Without markers nothing here changes the design.
set marked {}
set markers [open $::env(REPORTS_DIR)/5_route_drc.rpt]
while {[gets $markers line] >= 0} {
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
        if {$name ni $marked} {
            lappend marked $name
        }
    }
}
close $markers
if {[llength $marked]} {
    source $::env(FASTROUTE_TCL)
    global_route -start_incremental
    foreach name $marked {
        set net [[ord::get_db_block] findNet $name]
        if {$net eq "NULL"} {
            error "eco: marked net $name is not in the design"
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
    puts "eco: [llength $marked] nets of router markers routed again: [join $marked {, }]"
}

# ----------------------------------------------------------------------------
# Port budgets on the routed tree
# ----------------------------------------------------------------------------
# The reference pin of the budgets was chosen at the clock tree. Routing
# moved the mean arrival, and a tile input that the flow read at +3 ps of
# hold missed by 1.8 ps at sign-off. The constraints are read again on
# extracted wires, as sign-off reads them.
set extract_args [list -ext_model_file $::env(RCX_RULES)]
extract_parasitics {*}$extract_args -for_timing
set ::clock_tree_built 1
read_sdc $::env(CPS_SDC)

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# The routed repair command comes with the tool settings (ECO_REPAIR_TCL).
source $::env(ECO_REPAIR_TCL)
eco_repair_timing $extract_args

# The collar's BIST inputs are held constant in func mode, so their hold at
# the macros is repaired in a pass of its own against the bist constraints.
read_sdc $::env(CPS_BIST_SDC)
eco_repair_timing $extract_args

# Sign-off takes the register that the port budgets count from on its own
# timing, one corner at a time, and this session takes one for both. At FF
# sign-off read an input's hold 3.3 ps below this session's figure, so the
# inputs get one more pass against a minimum delay 2 ps below the budget's.
read_sdc $::env(CPS_SDC)
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -min -2 [all_inputs -no_clocks]
eco_repair_timing $extract_args
read_sdc $::env(CPS_SDC)

# A build may ask for more hold at the macro inputs than the margin gives,
# where sign-off reads them lower than this session does. The extra is laid
# on every macro clock pin as hold uncertainty, in func and bist: one pin on
# each rate-map and coefficient memory, a read and a write pin on each
# register file.
set macro_clock_pins 31
if {[info exists ::env(ECO_MACRO_HOLD_EXTRA)]} {
    set macro_clocks [get_pins -quiet {u_*.u_macro/clk u_*.u_macro/rclk u_*.u_macro/wclk}]
    if {[llength $macro_clocks] != $macro_clock_pins} {
        error "eco: [llength $macro_clocks] macro clock pins found, $macro_clock_pins expected"
    }
    foreach sdc [list $::env(CPS_SDC) $::env(CPS_BIST_SDC)] {
        read_sdc $sdc
        set_clock_uncertainty -hold [expr {8 + $::env(ECO_MACRO_HOLD_EXTRA)}] $macro_clocks
        eco_repair_timing $extract_args
    }
    read_sdc $::env(CPS_SDC)
}
orfs_write_db $::env(RESULTS_DIR)/5_2_eco.odb

extract_parasitics {*}$extract_args -for_timing
set report_stage eco
source flow/stage_report.tcl

# ----------------------------------------------------------------------------
# Fill cells
# ----------------------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_3_fillcell.odb

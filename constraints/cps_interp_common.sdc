# ============================================================================
# cps_interp_common.sdc : clock, margins and port budgets for every mode
# ============================================================================
# The mode file sets period and the three link budgets, and its case
# analysis, before it sources this file. Units are ps and fF.

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The macros have typical views only, so they are derated by 10% each way.
foreach macro {fakeram7_256x32 fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
    set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */$macro]
}

# ----------------------------------------------------------------------------
# Ports by interface
# ----------------------------------------------------------------------------
set tile_inputs    [get_ports {tile_valid tile_data[*]}]
set tile_outputs   [get_ports {tile_ready}]
set setup_inputs   [get_ports {setup_valid setup_data[*]}]
set setup_outputs  [get_ports {setup_ready}]
set quad_inputs    [get_ports {quad_ready}]
set quad_outputs   [get_ports {quad_valid quad_data[*]}]
set other_inputs   [get_ports {rst_n test_mode scan_en scan_in[*] bist_en}]
set other_outputs  [get_ports {scan_out[*] bist_done bist_fail[*]}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets against the mean clock arrival at the registers
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set half    [expr {$period / 2.0}]

set_input_delay  {*}$outside -max $tile_budget  $tile_inputs
set_input_delay  {*}$outside -min 0             $tile_inputs
set_output_delay {*}$outside -max $tile_budget  $tile_outputs
set_output_delay {*}$outside -min 0             $tile_outputs

set_input_delay  {*}$outside -max $setup_budget $setup_inputs
set_input_delay  {*}$outside -min 0             $setup_inputs
set_output_delay {*}$outside -max $setup_budget $setup_outputs
set_output_delay {*}$outside -min 0             $setup_outputs

set_input_delay  {*}$outside -max $quad_budget  $quad_inputs
set_input_delay  {*}$outside -min 0             $quad_inputs
set_output_delay {*}$outside -max $quad_budget  $quad_outputs
set_output_delay {*}$outside -min 0             $quad_outputs

# rst_n is asynchronous but passes a two-flop synchronizer, so it keeps an
# ordinary budget and its hold check.
set_input_delay  {*}$outside -max $half         $other_inputs
set_input_delay  {*}$outside -min 0             $other_inputs
set_output_delay {*}$outside -max $half         $other_outputs
set_output_delay {*}$outside -min 0             $other_outputs

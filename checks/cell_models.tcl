# ============================================================================
# cell_models.tcl : kit cell models for simulation, from Liberty
# ============================================================================

yosys -import

# Clock gates have no function in Liberty, so read_liberty drops them and
# checks/icg_models.v stands in.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {LVT RVT SLVT} {
    read_liberty -ignore_miss_func $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
    read_liberty -ignore_miss_func $lib_dir/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz
    read_liberty -ignore_miss_func $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz
    read_liberty -ignore_miss_func $lib_dir/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz
    read_liberty -ignore_miss_func $lib_dir/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz
}

write_verilog -noattr $::env(MODELS_FILE)

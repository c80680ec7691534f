--timescale 1ns/1ps
${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
tests/unit/cps_interp_gate_rules/icg_macro_model.v
rtl/macros/fakeregfile_128x64.v
rtl/cps_clock_gate.v
rtl/cps_macro_clock_gate.v
rtl/cps_sram_staging.v
rtl/cps_output_stage.v
tests/unit/cps_output_stage/cps_output_stage_tb.sv

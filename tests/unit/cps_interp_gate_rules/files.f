--timescale 1ns/1ps
${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
tests/unit/cps_interp_gate_rules/icg_macro_model.v
rtl/macros/fakeram7_256x32.v
rtl/macros/fakeram_256x64.v
rtl/macros/fakeregfile_64x64.v
rtl/macros/fakeregfile_128x64.v
-f rtl/files.f
tests/unit/cps_interp_gate_rules/cps_interp_gate_rules_tb.sv

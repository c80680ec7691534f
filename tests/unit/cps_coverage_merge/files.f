--timescale 1ns/1ps
${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
rtl/cps_clock_gate.v
rtl/cps_coverage_merge.v
tests/unit/cps_coverage_merge/cps_coverage_merge_tb.sv

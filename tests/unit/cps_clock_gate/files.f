--timescale 1ns/1ps
${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
rtl/cps_clock_gate.v
tests/unit/cps_clock_gate/cps_clock_gate_tb.sv

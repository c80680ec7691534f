--timescale 1ns/1ps
rtl/macros/fakeram_256x64.v
${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
rtl/cps_clock_gate.v
rtl/cps_packet_decoder.v
tests/unit/cps_packet_decoder/cps_packet_decoder_tb.sv

--timescale 1ns/1ps
${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
rtl/macros/fakeregfile_64x64.v
rtl/cps_clock_gate.v
rtl/cps_tile_queue.v
tests/unit/cps_tile_queue_entries/cps_tile_queue_entries_tb.sv

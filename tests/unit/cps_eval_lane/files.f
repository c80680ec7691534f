--timescale 1ns/1ps
${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
rtl/cps_clock_gate.v
rtl/cps_fp_mul.v
rtl/cps_fp_sum3.v
rtl/cps_fp_recip.v
rtl/cps_eval_lane.v
tests/unit/cps_eval_lane/cps_eval_lane_tb.sv

--timescale 1ns/1ps
rtl/cps_fp_sum3.v
tests/unit/cps_fp_sum3/cps_fp_sum3_tb.sv

--timescale 1ns/1ps
rtl/cps_fp_mul.v
tests/unit/cps_fp_mul/cps_fp_mul_tb.sv

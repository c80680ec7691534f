--timescale 1ns/1ps
rtl/cps_fp_recip.v
tests/unit/cps_fp_recip/cps_fp_recip_tb.sv

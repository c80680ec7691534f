--timescale 1ns/1ps
rtl/cps_fp_sum3.v
rtl/cps_tile_setup.v
tests/unit/cps_tile_setup/cps_tile_setup_tb.sv

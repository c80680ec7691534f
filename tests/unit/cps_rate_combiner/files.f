--timescale 1ns/1ps
rtl/macros/fakeram7_256x32.v
rtl/cps_rate_combiner.v
tests/unit/cps_rate_combiner/cps_rate_combiner_tb.sv

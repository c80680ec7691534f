--timescale 1ns/1ps
rtl/cps_coverage_merge.v
tests/unit/cps_coverage_merge/cps_coverage_merge_tb.sv

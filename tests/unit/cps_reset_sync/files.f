--timescale 1ns/1ps
rtl/cps_reset_sync.v
tests/unit/cps_reset_sync/cps_reset_sync_tb.sv

--timescale 1ns/1ps
rtl/macros/fakeregfile_64x64.v
rtl/cps_tile_queue.v
tests/unit/cps_tile_queue/cps_tile_queue_tb.sv

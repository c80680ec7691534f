--timescale 1ns/1ps
rtl/macros/fakeram7_256x32.v
rtl/macros/fakeram_256x64.v
rtl/macros/fakeregfile_64x64.v
rtl/macros/fakeregfile_128x64.v
rtl/cps_sram_ratemap.v
rtl/cps_sram_coeff.v
rtl/cps_sram_tileq.v
rtl/cps_sram_staging.v
rtl/cps_mbist.v
tests/unit/cps_mbist/cps_mbist_tb.sv

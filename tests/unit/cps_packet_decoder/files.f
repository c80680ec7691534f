--timescale 1ns/1ps
rtl/macros/fakeram_256x64.v
rtl/cps_packet_decoder.v
tests/unit/cps_packet_decoder/cps_packet_decoder_tb.sv

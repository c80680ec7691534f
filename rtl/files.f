rtl/cps_clock_gate.v
rtl/cps_reset_sync.v
rtl/cps_fp_mul.v
rtl/cps_fp_sum3.v
rtl/cps_fp_recip.v
rtl/cps_sram_ratemap.v
rtl/cps_sram_coeff.v
rtl/cps_sram_tileq.v
rtl/cps_sram_staging.v
rtl/cps_mbist.v
rtl/cps_packet_decoder.v
rtl/cps_tile_queue.v
rtl/cps_rate_combiner.v
rtl/cps_tile_setup.v
rtl/cps_coverage_merge.v
rtl/cps_eval_lane.v
rtl/cps_derivative.v
rtl/cps_output_stage.v
rtl/cps_interp.v

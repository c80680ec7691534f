{
  "top": "cps_interp",
  "files": [
    "rtl/cps_clock_gate.v",
    "rtl/cps_reset_sync.v",
    "rtl/cps_fp_mul.v",
    "rtl/cps_fp_sum3.v",
    "rtl/cps_fp_recip.v",
    "rtl/cps_sram_ratemap.v",
    "rtl/cps_sram_coeff.v",
    "rtl/cps_sram_tileq.v",
    "rtl/cps_sram_staging.v",
    "rtl/cps_mbist.v",
    "rtl/cps_packet_decoder.v",
    "rtl/cps_tile_queue.v",
    "rtl/cps_rate_combiner.v",
    "rtl/cps_tile_setup.v",
    "rtl/cps_coverage_merge.v",
    "rtl/cps_eval_lane.v",
    "rtl/cps_derivative.v",
    "rtl/cps_output_stage.v",
    "rtl/cps_interp.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "cps_interp_tb",
    "files": [
      "tb/cps_interp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 2,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=ordering +seed=3",
      "+test=small",
      "+test=corners +seed=4",
      "+test=malformed +seed=5",
      "+test=reset +seed=6",
      "+test=bist"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cps_model/block.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x64",
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/cps_interp_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_beats_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

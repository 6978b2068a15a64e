{
  "top": "trk_top",
  "files": [
    "rtl/trk_pkg.sv",
    "rtl/trk_sync.sv",
    "rtl/trk_reset_sync.sv",
    "rtl/trk_crossing_reset.sv",
    "rtl/trk_clock_gate.sv",
    "rtl/trk_sram_sp64x64.sv",
    "rtl/trk_sram_dp256x32.sv",
    "rtl/trk_capture.sv",
    "rtl/trk_search.sv",
    "rtl/trk_lane_wipe.sv",
    "rtl/trk_lane.sv",
    "rtl/trk_loop_order.sv",
    "rtl/trk_loop_cordic.sv",
    "rtl/trk_loop.sv",
    "rtl/trk_meas.sv",
    "rtl/trk_regs.sv",
    "rtl/trk_ahb.sv",
    "rtl/trk_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.142,
      "target_ns": 7.142
    },
    {
      "port": "hclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "trk_tb",
    "files": [
      "tb/trk_model_pkg.sv",
      "tb/trk_stim_pkg.sv",
      "tb/trk_check_pkg.sv",
      "tb/trk_port_if.sv",
      "tb/trk_ahb_master.sv",
      "tb/trk_bench_pkg.sv",
      "tb/trk_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=pll_lock",
      "+test=pull_in_short",
      "+test=sample_gaps",
      "+test=review",
      "+test=collisions",
      "+test=ahb",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "tb/trk_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config",
    "sdc": [
      "constraints/trk_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bursts_tracked",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "dewarp",
  "files": [
    "rtl/synchronizer.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sram_1p_512x64.sv",
    "rtl/sram_1p_512x32.sv",
    "rtl/sram_1p_256x32.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/sensor_ring.sv",
    "rtl/sampler.sv",
    "rtl/calib_store.sv",
    "rtl/value_ring.sv",
    "rtl/locator_edge.sv",
    "rtl/locator_divider.sv",
    "rtl/locator_blend.sv",
    "rtl/locator_quads.sv",
    "rtl/locator.sv",
    "rtl/tile_cache.sv",
    "rtl/warp_source.sv",
    "rtl/warp_interpolate.sv",
    "rtl/warp_output.sv",
    "rtl/warp.sv",
    "rtl/reg_port.sv",
    "rtl/regs.sv",
    "rtl/mbist.sv",
    "rtl/dewarp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "clk_pix",
      "period_ns": 13.468,
      "target_ns": 13.468
    },
    {
      "port": "clk_reg",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_pix_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dewarp_tb",
    "files": [
      "tb/dewarp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=frame",
      "+test=virus",
      "+test=bist",
      "+test=resets",
      "+test=registers",
      "+test=windows",
      "+test=span",
      "+test=stream",
      "+test=fold",
      "+test=ignored",
      "+test=assertion",
      "+test=bist_status"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dewarp_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/clocks_mission.sdc",
      "constraints/mode_func.sdc",
      "constraints/ports_mission.sdc",
      "constraints/crossings.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

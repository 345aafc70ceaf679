{
  "top": "menard_lane",
  "files": [
    "build/eco/src/rtl/menard_clock_gate.sv",
    "build/eco/src/rtl/menard_reset_sync.sv",
    "build/eco/src/rtl/menard_sram_prev.sv",
    "build/eco/src/rtl/menard_sram_table.sv",
    "build/eco/src/rtl/menard_lane_input.sv",
    "build/eco/src/rtl/menard_lane_control.sv",
    "build/eco/src/rtl/menard_ring.sv",
    "build/eco/src/rtl/menard_prev_store.sv",
    "build/eco/src/rtl/menard_context.sv",
    "build/eco/src/rtl/menard_context_fetch.sv",
    "build/eco/src/rtl/menard_prob_stage.sv",
    "build/eco/src/rtl/menard_range_stage.sv",
    "build/eco/src/rtl/menard_low_stage.sv",
    "build/eco/src/rtl/menard_packer.sv",
    "build/eco/src/rtl/menard_coder.sv",
    "build/eco/src/rtl/menard_lane.sv"
  ],
  "inc": [],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "spec": "doc/specification.rst",
  "model": "model/menard_model.py",
  "platform": "ihp-sg13g2",
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.5,
      "target_ns": 8.5
    }
  ],
  "bench": {
    "top": "menard_lane_tb",
    "files": [
      "build/eco/src/tb/menard_lane_tb.sv"
    ],
    "inc": [
      "build/eco/src/tb"
    ],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=litband",
      "+test=key1",
      "+test=counts",
      "+test=disk",
      "+test=hold_limit",
      "+test=uneven",
      "+test=reset",
      "+test=carry"
    ]
  },
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "flow": {
    "config": "flow/lane/config.mk",
    "sdc": [
      "constraints/menard_lane.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  }
}

{
  "top": "menard_top",
  "files": [
    "rtl/menard_clock_gate.sv",
    "rtl/menard_reset_sync.sv",
    "rtl/menard_sram_prev.sv",
    "rtl/menard_sram_table.sv",
    "rtl/menard_lane_input.sv",
    "rtl/menard_lane_control.sv",
    "rtl/menard_ring.sv",
    "rtl/menard_prev_store.sv",
    "rtl/menard_context.sv",
    "rtl/menard_context_fetch.sv",
    "rtl/menard_prob_stage.sv",
    "rtl/menard_range_stage.sv",
    "rtl/menard_low_stage.sv",
    "rtl/menard_packer.sv",
    "rtl/menard_coder.sv",
    "rtl/menard_lane.sv",
    "rtl/menard_sync.sv",
    "rtl/menard_sram_buffer.sv",
    "rtl/menard_ahb_slave.sv",
    "rtl/menard_bridge_host.sv",
    "rtl/menard_bridge_core.sv",
    "rtl/menard_regfile.sv",
    "rtl/menard_sequencer.sv",
    "rtl/menard_lane_link.sv",
    "rtl/menard_lane_fifo.sv",
    "rtl/menard_crc32.sv",
    "rtl/menard_merger.sv",
    "rtl/menard_buffer.sv",
    "rtl/menard_drain.sv",
    "rtl/menard_top.sv"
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
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.5,
      "target_ns": 8.5
    },
    {
      "port": "hclk",
      "period_ns": 20,
      "target_ns": 20
    }
  ],
  "bench": {
    "top": "menard_top_tb",
    "files": [
      "tb/menard_top_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=litband",
      "+test=disk",
      "+test=key1",
      "+test=counts",
      "+test=single",
      "+test=registers",
      "+test=stop",
      "+test=resets",
      "+test=rings",
      "+test=arbiter",
      "+test=stop_lead"
    ]
  },
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "menard_lane"
  ],
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/menard_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  }
}

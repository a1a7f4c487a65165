{
  "top": "vaduz_hist",
  "files": [
    "build/eco2/src/rtl/vh_sync2.sv",
    "build/eco2/src/rtl/vh_reset_sync.sv",
    "build/eco2/src/rtl/vh_clock_gate.sv",
    "build/eco2/src/rtl/vh_cdc_gray.sv",
    "build/eco2/src/rtl/vh_cdc_config.sv",
    "build/eco2/src/rtl/vh_cdc_status.sv",
    "build/eco2/src/rtl/vh_ring.sv",
    "build/eco2/src/rtl/vh_lane_capture.sv",
    "build/eco2/src/rtl/vh_link_checker.sv",
    "build/eco2/src/rtl/vh_lane_fifo.sv",
    "build/eco2/src/rtl/vh_window_table.sv",
    "build/eco2/src/rtl/vh_dispatch.sv",
    "build/eco2/src/rtl/vh_bank_queue.sv",
    "build/eco2/src/rtl/vh_bank_sram.sv",
    "build/eco2/src/rtl/vh_bank.sv",
    "build/eco2/src/rtl/vh_frame_ctrl.sv",
    "build/eco2/src/rtl/vh_readout.sv",
    "build/eco2/src/rtl/vh_stream_out.sv",
    "build/eco2/src/rtl/vaduz_hist.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "lane_a_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "lane_b_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lane_a_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_b_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vaduz_hist_tb",
    "files": [
      "build/eco2/src/tb/vaduz_hist_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco2/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=windows",
      "+test=conflicts",
      "+test=forward",
      "+test=backpressure",
      "+test=linktest",
      "+test=errors",
      "+test=resets_core",
      "+test=resets_lane",
      "+test=ring",
      "+test=overflow",
      "+test=lanes"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco2/src/model/vaduz_hist.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/vaduz_hist_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

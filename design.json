{
  "top": "vaduz_hist",
  "files": [
    "rtl/vh_sync2.sv",
    "rtl/vh_reset_sync.sv",
    "rtl/vh_clock_gate.sv",
    "rtl/vh_cdc_gray.sv",
    "rtl/vh_cdc_config.sv",
    "rtl/vh_cdc_status.sv",
    "rtl/vh_ring.sv",
    "rtl/vh_lane_capture.sv",
    "rtl/vh_link_checker.sv",
    "rtl/vh_lane_fifo.sv",
    "rtl/vh_window_table.sv",
    "rtl/vh_dispatch.sv",
    "rtl/vh_bank_queue.sv",
    "rtl/vh_bank_sram.sv",
    "rtl/vh_bank.sv",
    "rtl/vh_frame_ctrl.sv",
    "rtl/vh_readout.sv",
    "rtl/vh_stream_out.sv",
    "rtl/vaduz_hist.sv"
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
      "tb/vaduz_hist_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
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
  "model": "model/vaduz_hist.py",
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

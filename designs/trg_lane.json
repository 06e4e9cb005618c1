{
  "top": "trg_lane",
  "files": [
    "rtl/lib/sync_bit.sv",
    "rtl/lib/reset_sync.sv",
    "rtl/lib/clock_gate.sv",
    "rtl/lib/sram_2p_256x32.sv",
    "rtl/lib/sram_2p_256x16.sv",
    "rtl/lane/lane_capture.sv",
    "rtl/lane/lane_fifo.sv",
    "rtl/lane/lane_framer.sv",
    "rtl/lane/channel_pipe.sv",
    "rtl/lane/hit_fifo.sv",
    "rtl/lane/boxcar.sv",
    "rtl/lane/lane_config.sv",
    "rtl/lane/trg_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "lane_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lane_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "trg_lane_tb",
    "files": [
      "tb/trg_model.sv",
      "tb/trg_lane_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=boxcar",
      "+test=resets",
      "+test=stops",
      "+test=overflow",
      "+test=scan"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/trg_model.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/lane/config.mk",
    "sdc": [
      "constraints/trg_lane_func.sdc"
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

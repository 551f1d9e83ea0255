{
  "top": "courser_spa",
  "files": [
    "rtl/courser_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/courser_spa.sv",
    "rtl/crc32_partial.sv",
    "rtl/elastic_buffer.sv",
    "rtl/fifo_reset_bridge.sv",
    "rtl/lane_deskew.sv",
    "rtl/lane_rx.sv",
    "rtl/link_regs.sv",
    "rtl/link_rx.sv",
    "rtl/link_tx.sv",
    "rtl/model_bridge.sv",
    "rtl/model_fifo.sv",
    "rtl/reset_sync.sv",
    "rtl/rf_64x64.sv",
    "rtl/ring_node.sv",
    "rtl/rsp_sched.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_64x256.sv",
    "rtl/sync_2ff.sv",
    "rtl/tag_tracker.sv",
    "rtl/trace_pipe.sv",
    "rtl/tx_fifo.sv",
    "rtl/tx_lanes.sv",
    "rtl/vl_buffer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "rx_clk[0]",
      "period_ns": 1.0,
      "target_ns": 0.9997
    },
    {
      "port": "rx_clk[1]",
      "period_ns": 1.0,
      "target_ns": 0.9997
    },
    {
      "port": "rx_clk[2]",
      "period_ns": 1.0,
      "target_ns": 0.9997
    },
    {
      "port": "rx_clk[3]",
      "period_ns": 1.0,
      "target_ns": 0.9997
    },
    {
      "port": "rx_clk[4]",
      "period_ns": 1.0,
      "target_ns": 0.9997
    },
    {
      "port": "rx_clk[5]",
      "period_ns": 1.0,
      "target_ns": 0.9997
    },
    {
      "port": "rx_clk[6]",
      "period_ns": 1.0,
      "target_ns": 0.9997
    },
    {
      "port": "rx_clk[7]",
      "period_ns": 1.0,
      "target_ns": 0.9997
    },
    {
      "port": "tx_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "model_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "model_rst_n",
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
    "top": "courser_spa_tb",
    "files": [
      "tb/courser_tb_pkg.sv",
      "tb/ring_controller.sv",
      "tb/courser_spa_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=skew",
      "+test=reset_core",
      "+test=reset_lane",
      "+test=reset_tx",
      "+test=reset_model",
      "+test=reset_ring",
      "+test=link_errors",
      "+test=lane_flag",
      "+test=credit",
      "+test=tx_full",
      "+test=core_stall"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/scoreboard.svh",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/courser_spa.sdc"
    ]
  },
  "goal": {
    "figure": "bench_model_beats_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
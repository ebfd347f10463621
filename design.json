{
  "top": "yvetot_eq",
  "files": [
    "rtl/yvetot_clock_gate.v",
    "rtl/yvetot_lane_buffer.v",
    "rtl/yvetot_tile_adder.v",
    "rtl/yvetot_tile_booth.v",
    "rtl/yvetot_tile_booth_encode.v",
    "rtl/yvetot_tile_compose.v",
    "rtl/yvetot_tile_compress.v",
    "rtl/yvetot_tile_delay.v",
    "rtl/yvetot_tile_filter.v",
    "rtl/yvetot_tile_lms.v",
    "rtl/yvetot_tile_networks.v",
    "rtl/yvetot_tile_products.v",
    "rtl/yvetot_tile_resolve.v",
    "rtl/yvetot_tile_slicer.v",
    "rtl/yvetot_tile_window.v",
    "rtl/yvetot_tile.v",
    "rtl/yvetot_sync.v",
    "rtl/yvetot_reset_sync.v",
    "rtl/yvetot_async_fifo.v",
    "rtl/yvetot_crossing_control.v",
    "rtl/yvetot_ahb_port.v",
    "rtl/yvetot_regfile.v",
    "rtl/yvetot_scheduler.v",
    "rtl/yvetot_engine.v",
    "rtl/yvetot_eq.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9035,
      "target_ns": 0.9035
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "yvetot_tb",
    "files": [
      "model/yvetot_model.sv",
      "tb/yvetot_tb.sv"
    ],
    "inc": [
      "rtl"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=host",
      "+test=host +hphase_ps=1650",
      "+test=resets",
      "+test=reset_min +seed=1",
      "+test=reset_min +seed=2 +hphase_ps=1170",
      "+test=bubbles",
      "+test=extremes",
      "+test=review",
      "+test=phases",
      "+test=phases +hphase_ps=2100",
      "+test=test_mode"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/yvetot_model.sv",
  "macros": [
    "yvetot_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/yvetot_eq/config.mk",
    "sdc": [
      "constraints/yvetot_eq.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_decisions_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "yvetot_tile",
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
    "rtl/yvetot_tile.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9035,
      "target_ns": 0.9035
    }
  ],
  "reset": null,
  "bench": {
    "top": "yvetot_tb",
    "files": [
      "rtl/yvetot_sync.v",
      "rtl/yvetot_reset_sync.v",
      "rtl/yvetot_async_fifo.v",
      "rtl/yvetot_crossing_control.v",
      "rtl/yvetot_ahb_port.v",
      "rtl/yvetot_regfile.v",
      "rtl/yvetot_scheduler.v",
      "rtl/yvetot_engine.v",
      "rtl/yvetot_eq.v",
      "model/yvetot_model.sv",
      "tb/yvetot_tb.sv"
    ],
    "inc": [
      "rtl"
    ],
    "instance": "dut.u_tile[0].tile",
    "plusargs": [
      "+test=workload"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/yvetot_model.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/yvetot_tile/config.mk",
    "sdc": [
      "constraints/yvetot_tile.sdc"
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

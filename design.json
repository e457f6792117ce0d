{
  "top": "lifou_sg",
  "files": [
    "rtl/lsg_pkg.sv",
    "rtl/lsg_sync.sv",
    "rtl/lsg_icg.sv",
    "rtl/lsg_sram_256x128.sv",
    "rtl/lsg_sram_256x64.sv",
    "rtl/lsg_hash.sv",
    "rtl/lsg_tile.sv",
    "rtl/lsg_stash.sv",
    "rtl/lsg_policy.sv",
    "rtl/lsg_engine.sv",
    "rtl/lsg_core.sv",
    "rtl/lsg_event_queue.sv",
    "rtl/lsg_window.sv",
    "rtl/lsg_ring_node.sv",
    "rtl/lifou_sg.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "lifou_sg_tb",
    "files": [
      "tb/lsg_bench_pkg.sv",
      "tb/lifou_sg_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=heavy_flow",
      "+test=alternating",
      "+test=resets",
      "+test=relocation",
      "+test=migration",
      "+test=expiry_count",
      "+test=refresh_aging",
      "+test=host",
      "+test=races",
      "+test=policy",
      "+test=walk_wait"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lsg_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/lifou_sg_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_learn_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "tex_sampler",
  "files": [
    "build/eco/src/rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tex_sampler_tb",
    "files": [
      "build/eco/src/model/tex_sampler_model.sv",
      "build/eco/src/tb/tex_sampler_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=conflicts",
      "+test=fills",
      "+test=modes",
      "+test=core_reset",
      "+test=ring_reset +power_up",
      "+test=registers +node_id=5a",
      "+test=registers +node_id=a5",
      "+test=swizzle",
      "+test=gather",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/tex_sampler_model.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

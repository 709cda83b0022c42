{
  "top": "bpu_top",
  "files": [
    "rtl/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "bpu_tb",
    "files": [
      "model/bpu_model.sv",
      "tb/*.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=conflict",
      "+test=training",
      "+test=redirect",
      "+test=stack",
      "+test=update",
      "+test=backpressure",
      "+test=reset",
      "+test=apb",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/bpu_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "bpu_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bpu_top/config.mk",
    "sdc": [
      "constraints/bpu_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_blocks_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Microbenchmarks and Mechanisms for Reverse Engineering of Branch Predictor Structures (Uzelac and Milenkovic)"
    ]
  }
}

{
  "top": "bpu_bank",
  "files": [
    "rtl/bpu_bank.v",
    "rtl/bank_*.v",
    "rtl/bpu_sram_128x64.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "bpu_tb",
    "instance": "dut.u_bank0",
    "files": [
      "rtl/bpu_top.v",
      "rtl/bpu_next.v",
      "rtl/bpu_history.v",
      "rtl/bpu_base.v",
      "rtl/bpu_indirect.v",
      "rtl/bpu_ras.v",
      "rtl/bpu_output.v",
      "rtl/bpu_clear.v",
      "rtl/bpu_retire.v",
      "rtl/bpu_apb.v",
      "rtl/bpu_fetch_bus.v",
      "rtl/bpu_sync.v",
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
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bpu_bank/config.mk",
    "sdc": [
      "constraints/bpu_bank.func.sdc"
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

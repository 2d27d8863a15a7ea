{
  "top": "rfe_top",
  "files": [
    "build/b0/rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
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
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rfe_top_tb",
    "files": [
      "tb/rfe_model_pkg.sv",
      "tb/rfe_top_tb.sv"
    ],
    "inc": [],
    "data": null,
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=framing +seed=2",
      "+test=context+table +seed=3",
      "+test=backpressure +seed=5",
      "+test=mixed +seed=6",
      "+test=resets +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=reset_sweep+registers +seed=8",
      "+test=host+drops+tags +seed=10",
      "+test=stalls +seed=13",
      "+test=status +seed=14",
      "+test=rates +seed=15",
      "+test=apb +seed=16"
    ],
    "defines": [
      "RFE_B0"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/rfe_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "rfe_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rfe_top/config.mk",
    "sdc": [
      "constraints/rfe_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ingress_beats_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

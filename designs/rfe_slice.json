{
  "top": "rfe_slice",
  "files": [
    "rtl/rfe_clock_gate.sv",
    "rtl/rfe_sync.sv",
    "rtl/rfe_reset_sync.sv",
    "rtl/rfe_sram_256x128.sv",
    "rtl/rfe_ingress.sv",
    "rtl/rfe_ctx_cache.sv",
    "rtl/rfe_crc32c.sv",
    "rtl/rfe_marker_strip.sv",
    "rtl/rfe_fpdu_align.sv",
    "rtl/rfe_ddp_parse.sv",
    "rtl/rfe_staging.sv",
    "rtl/rfe_place.sv",
    "rtl/rfe_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rfe_top_tb",
    "files": [
      "rtl/rfe_stag_xbar.sv",
      "rtl/rfe_stag_bank.sv",
      "rtl/rfe_table_update.sv",
      "rtl/rfe_write_port.sv",
      "rtl/rfe_notify.sv",
      "rtl/rfe_apb_bridge.sv",
      "rtl/rfe_regs.sv",
      "rtl/rfe_top.sv",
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
    "instance": "dut.u_slice0"
  },
  "spec": "doc/specification.rst",
  "model": "tb/rfe_model_pkg.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rfe_slice/config.mk",
    "sdc": [
      "constraints/rfe_slice.sdc"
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

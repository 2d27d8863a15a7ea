{
  "top": "rfe_slice",
  "files": [
    "build/b0/rtl/rfe_clock_gate.sv",
    "build/b0/rtl/rfe_sync.sv",
    "build/b0/rtl/rfe_reset_sync.sv",
    "build/b0/rtl/rfe_sram_256x128.sv",
    "build/b0/rtl/rfe_ingress.sv",
    "build/b0/rtl/rfe_ctx_cache.sv",
    "build/b0/rtl/rfe_crc32c.sv",
    "build/b0/rtl/rfe_marker_strip.sv",
    "build/b0/rtl/rfe_fpdu_align.sv",
    "build/b0/rtl/rfe_ddp_parse.sv",
    "build/b0/rtl/rfe_staging.sv",
    "build/b0/rtl/rfe_place.sv",
    "build/b0/rtl/rfe_slice.sv"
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
      "build/b0/rtl/rfe_stag_xbar.sv",
      "build/b0/rtl/rfe_stag_bank.sv",
      "build/b0/rtl/rfe_table_update.sv",
      "build/b0/rtl/rfe_write_port.sv",
      "build/b0/rtl/rfe_notify.sv",
      "build/b0/rtl/rfe_apb_bridge.sv",
      "build/b0/rtl/rfe_regs.sv",
      "build/b0/rtl/rfe_top.sv",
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
    "instance": "dut.u_slice0",
    "defines": [
      "RFE_B0"
    ]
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

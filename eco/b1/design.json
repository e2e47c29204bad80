{
  "top": "icc",
  "files": [
    "build/b1/src/rtl/icc_pkg.sv",
    "build/b1/src/rtl/icc_sync.sv",
    "build/b1/src/rtl/icc_clock_gate.sv",
    "build/b1/src/rtl/icc_sram_256x128.sv",
    "build/b1/src/rtl/icc_stream_in.sv",
    "build/b1/src/rtl/icc_accept.sv",
    "build/b1/src/rtl/icc_history_update.sv",
    "build/b1/src/rtl/icc_history_group.sv",
    "build/b1/src/rtl/icc_history.sv",
    "build/b1/src/rtl/icc_coef.sv",
    "build/b1/src/rtl/icc_lane.sv",
    "build/b1/src/rtl/icc_llr_out.sv",
    "build/b1/src/rtl/icc_apb.sv",
    "build/b1/src/rtl/icc_bridge.sv",
    "build/b1/src/rtl/icc_regs.sv",
    "build/b1/src/rtl/icc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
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
    "top": "icc_tb",
    "files": [
      "build/b1/src/tb/icc_model_pkg.sv",
      "build/b1/src/tb/icc_tb.sv"
    ],
    "inc": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=solo",
      "+test=hazard",
      "+test=lanes",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=apb",
      "+test=reset",
      "+test=reset +phase=sweep",
      "+test=restart",
      "+test=model",
      "+test=lower"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/b1/src/tb/icc_model_pkg.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/icc_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_codeword_cycles",
    "claimed": 1024
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "ipe_top",
  "files": [
    "rtl/ipe_pkg.sv",
    "rtl/ipe_clock_gate.sv",
    "rtl/ipe_clock_mux.sv",
    "rtl/ipe_config.sv",
    "rtl/ipe_lane.sv",
    "rtl/ipe_leg_best.sv",
    "rtl/ipe_leg_rx.sv",
    "rtl/ipe_leg_tx.sv",
    "rtl/ipe_ratio_divide.sv",
    "rtl/ipe_sram_256x256.sv",
    "rtl/ipe_sram_256x64.sv",
    "rtl/ipe_sram_64x256.sv",
    "rtl/ipe_strat_rx.sv",
    "rtl/ipe_strat_tx.sv",
    "rtl/ipe_top.sv",
    "rtl/ipe_walker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "clk_scan",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ipe_tb",
    "files": [
      "model/ipe_model_pkg.sv",
      "tb/ipe_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=latency_leg",
      "+test=latency_strat",
      "+test=generations",
      "+test=rescan",
      "+test=hazards",
      "+test=capacity",
      "+test=backpressure",
      "+test=reset",
      "+test=config_status",
      "+test=limits",
      "+test=random"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ipe_model_pkg.sv",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_64x256",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/ipe_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_update_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

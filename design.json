{
  "top": "dfe",
  "files": [
    "rtl/dfe_reset_sync.sv",
    "rtl/dfe_sync.sv",
    "rtl/dfe_clock_gate.sv",
    "rtl/dfe_sram.sv",
    "rtl/dfe_input.sv",
    "rtl/dfe_region.sv",
    "rtl/dfe_lane.sv",
    "rtl/dfe_output.sv",
    "rtl/dfe_rls.sv",
    "rtl/dfe_ring.sv",
    "rtl/dfe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "dfe_tb",
    "files": [
      "tb/dfe_model.sv",
      "tb/dfe_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=loop +worst_delay +moves=down +bubble_every=128",
      "+test=history",
      "+test=idle",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=resets",
      "+test=writes",
      "+test=range",
      "+test=frames",
      "+test=tracker",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/dfe_model.sv",
  "macros": [
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/dfe_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_decision_rate_mbd",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

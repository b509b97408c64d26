{
  "top": "kloof_kvp",
  "files": [
    "rtl/kloof_pkg.sv",
    "rtl/kloof_check.sv",
    "rtl/kloof_clock_gate.sv",
    "rtl/kloof_counters.sv",
    "rtl/kloof_engine.sv",
    "rtl/kloof_handshake.sv",
    "rtl/kloof_hash.sv",
    "rtl/kloof_kvp.sv",
    "rtl/kloof_lane.sv",
    "rtl/kloof_ring_node.sv",
    "rtl/kloof_sram.sv",
    "rtl/kloof_sram_clock_gate.sv",
    "rtl/kloof_stash.sv",
    "rtl/kloof_sync.sv",
    "rtl/kloof_way.sv",
    "rtl/kloof_write_fanout.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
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
    "top": "kloof_kvp_tb",
    "files": [
      "tb/kloof_model.sv",
      "tb/kloof_bench_pkg.sv",
      "tb/kloof_kvp_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=timing",
      "+test=reset +domain=core",
      "+test=reset +domain=ring",
      "+test=reset +domain=both",
      "+test=table",
      "+test=commit",
      "+test=stash",
      "+test=kick",
      "+test=ring",
      "+test=model",
      "+test=zero_fields"
    ],
    "timescale": "1ns/1ps",
    "defines": [
      "KLOOF_DUT=kloof_kvp",
      "KLOOF_LANES=5"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/kloof_model.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/kloof_kvp.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_checks_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

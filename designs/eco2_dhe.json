{
  "top": "dhe",
  "files": [
    "build/eco2/tree/rtl/common/*.sv",
    "build/eco2/tree/rtl/slice/*.sv",
    "build/eco2/tree/rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "noc_clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "noc_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dhe_tb",
    "files": [
      "build/eco2/tree/tb/dhe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=eco2_round/workload",
      "+test=eco2_round/stalls +seed=2",
      "+test=eco2_round/resets +seed=3",
      "+test=eco2_round/ties",
      "+test=eco2_round/saturation",
      "+test=eco2_round/reset_sets +seed=488",
      "+test=eco2_round/short_odd +seed=192",
      "+test=eco2_round/short_even +seed=900",
      "+test=eco2_round/header_tile +seed=160",
      "+test=eco2_round/abort_issue +seed=264"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/engine.py",
  "macros": [
    "dhe_slice",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dhe/config.mk",
    "sdc": [
      "constraints/dhe.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_macs_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

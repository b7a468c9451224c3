{
  "top": "dhe_slice",
  "files": [
    "build/eco1/tree/rtl/common/*.sv",
    "build/eco1/tree/rtl/slice/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dhe_tb",
    "files": [
      "build/eco1/tree/rtl/top/*.sv",
      "build/eco1/tree/tb/dhe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=2",
      "+test=resets +seed=3",
      "+test=eco1_window",
      "+test=abort_issue +seed=264"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/engine.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dhe_slice/config.mk",
    "sdc": [
      "constraints/dhe_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": "cell_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

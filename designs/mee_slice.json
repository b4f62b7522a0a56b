{
  "top": "mee_slice",
  "files": [
    "rtl/common/*.sv",
    "rtl/slice/*.sv",
    "sim/macros/fakeram_32x46.sv",
    "sim/macros/fakeram7_128x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mee_slice_tb",
    "files": [
      "tb/mee_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=writes",
      "+test=interleave",
      "+test=flood",
      "+test=hash_busy",
      "+test=packing",
      "+test=reset",
      "+test=scan_capture",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mee_model.py",
  "macros": [
    "fakeram_32x46",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/mee_slice_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

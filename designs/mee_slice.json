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
    "top": "mee_tb",
    "files": [
      "rtl/top/*.sv",
      "sim/macros/fakeram_256x64.sv",
      "sim/macros/fakeram_256x128.sv",
      "tb/mee_tb_pkg.sv",
      "tb/mee_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=passes",
      "+test=ordering",
      "+test=controller",
      "+test=malformed",
      "+test=keys",
      "+test=poison",
      "+test=reset_core",
      "+test=reset_key",
      "+test=reset_both",
      "+test=random +seed=1"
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

{
  "top": "mee",
  "files": [
    "build/eco/src/rtl/common/*.sv",
    "build/eco/src/rtl/top/*.sv",
    "build/eco/src/rtl/slice/*.sv",
    "sim/macros/fakeram_256x64.sv",
    "sim/macros/fakeram_256x128.sv",
    "sim/macros/fakeram_32x46.sv",
    "sim/macros/fakeram7_128x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "key_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "key_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mee_tb",
    "files": [
      "build/eco/src/tb/mee_tb_pkg.sv",
      "build/eco/src/tb/mee_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=passes +update_race",
      "+test=ordering +no_fence",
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
    "mee_slice",
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram_32x46",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/mee_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

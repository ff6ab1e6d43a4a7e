{
  "top": "wqu_refill",
  "files": [
    "rtl/common/*.sv",
    "rtl/refill/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "wqu_refill_tb",
    "files": [
      "tb/refill/wqu_refill_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+seed=1",
      "+seed=2",
      "+seed=3",
      "+seed=4"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/wqu_model_pkg.sv",
  "macros": [
    "fakeram7_256x34",
    "fakeregfile_64x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/wqu_refill/config.mk",
    "sdc": [
      "constraints/wqu_refill/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

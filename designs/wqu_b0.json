{
  "top": "wqu",
  "files": [
    "build/b0/rtl/common/*.sv",
    "build/b0/rtl/bank/*.sv",
    "build/b0/rtl/refill/*.sv",
    "build/b0/rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    "top": "wqu_tb",
    "files": [
      "build/b0/tb/wqu_model_pkg.sv",
      "build/b0/tb/wqu_test_pkg.sv",
      "build/b0/tb/wqu_gpc_agent.sv",
      "build/b0/tb/wqu_axi_slave.sv",
      "build/b0/tb/wqu_ring_master.sv",
      "build/b0/tb/wqu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1 +rev=b0",
      "+test=latency +seed=2 +rev=b0",
      "+test=semantics,b0_edges +seed=3 +rev=b0",
      "+test=stream,b0_stream +seed=4 +rev=b0",
      "+test=order +seed=5 +rev=b0",
      "+test=axi,b0_ring +seed=6 +rev=b0",
      "+test=reset_core,b0_groups +seed=7 +rev=b0",
      "+test=reset_ring +seed=8 +rev=b0",
      "+test=reset_min +seed=9 +rev=b0",
      "+test=reset_sweep +seed=10 +rev=b0",
      "+test=random +seed=11 +rev=b0",
      "+test=short,b0_random +seed=12 +rev=b0"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/b0/tb/wqu_model_pkg.sv",
  "macros": [
    "wqu_bank",
    "wqu_refill",
    "fakeregfile_128x64",
    "fakeram7_128x64",
    "fakeram_256x64",
    "fakeram7_256x34",
    "fakeregfile_64x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/wqu/config.mk",
    "sdc": [
      "constraints/wqu/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_uniform_claims_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

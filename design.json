{
  "top": "plf",
  "files": [
    "rtl/plf_pkg.sv",
    "rtl/lib/*.sv",
    "rtl/slice/*.sv",
    "rtl/pruner/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ref_clk",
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
      "port": "ref_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "plf_tb",
    "files": [
      "model/*.sv",
      "tb/*.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=fence_races",
      "+test=responses",
      "+test=retire_ecc",
      "+test=pruner_lookups",
      "+test=reductions",
      "+test=config_ahb",
      "+test=liveness",
      "+test=resets_fabric",
      "+test=resets_reference",
      "+test=drain",
      "+test=random"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/*.sv",
  "macros": [
    "fakeram7_256x32",
    "fakeregfile_128x64",
    "fakeram7_128x64",
    "fakeregfile_64x64",
    "plf_slice",
    "plf_pruner"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/plf/config.mk",
    "sdc": [
      "constraints/plf.sdc"
    ]
  },
  "goal": {
    "figure": "bench_request_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

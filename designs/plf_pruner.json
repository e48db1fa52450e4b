{
  "top": "plf_pruner",
  "files": [
    "rtl/plf_pkg.sv",
    "rtl/lib/plf_clock_gate.sv",
    "rtl/lib/plf_group_ram.sv",
    "rtl/lib/plf_reduction_rf.sv",
    "rtl/pruner/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "plf_tb",
    "files": [
      "rtl/lib/plf_payload_rf.sv",
      "rtl/lib/plf_region_ram.sv",
      "rtl/lib/plf_reset_sync.sv",
      "rtl/lib/plf_sync.sv",
      "rtl/slice/*.sv",
      "rtl/top/*.sv",
      "model/*.sv",
      "tb/*.sv"
    ],
    "inc": [],
    "data": [],
    "instance": "dut.u_pruner",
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
    "fakeram7_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/plf_pruner/config.mk",
    "sdc": [
      "constraints/plf_pruner.sdc"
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

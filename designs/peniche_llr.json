{
  "top": "peniche_llr",
  "files": [
    "rtl/lib/*.sv",
    "rtl/mem/*.sv",
    "rtl/part/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    },
    {
      "port": "aclk",
      "period_ns": 1.7776,
      "target_ns": 1.7776
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "peniche_llr_tb",
    "files": [
      "tb/*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_both",
      "+test=backpressure",
      "+test=count_rules",
      "+test=input_errors",
      "+test=rs_rebuild",
      "+test=registers",
      "+test=recal",
      "+test=stress +seed=1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/peniche_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256",
    "fakeram7_256x32",
    "fakeram7_128x64",
    "llr_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/peniche_llr.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_retry_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

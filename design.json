{
  "top": "whanganui_ssm",
  "files": [
    "rtl/lib/*.sv",
    "rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "lane_clk",
      "period_ns": 5.333,
      "target_ns": 5.333
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lane_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "whanganui_ssm_tb",
    "files": [
      "tb/whanganui_ssm_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=depths",
      "+test=formats",
      "+test=fill +verilator+rand+reset+2 +verilator+seed+8",
      "+test=release",
      "+test=slice_end",
      "+test=backpressure",
      "+test=apb",
      "+test=resets_alone",
      "+test=resets_min +random_cycles=0",
      "+test=vectors"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ssm_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_bits_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

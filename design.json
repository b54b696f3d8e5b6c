{
  "top": "dmw_top",
  "files": [
    "rtl/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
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
    "top": "dmw_tb",
    "files": [
      "tb/dmw_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=directed",
      "+test=random",
      "+test=heights",
      "+test=distinct",
      "+test=stalls",
      "+test=ring",
      "+test=reset_clk",
      "+test=reset_ring",
      "+test=workload",
      "+test=broadcast",
      "+test=batch_order"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dmw_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_64x256",
    "dmw_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/dmw_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_batch_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

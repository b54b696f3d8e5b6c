{
  "top": "dmw_tile",
  "files": [
    "rtl/dmw_clock_gate.v",
    "rtl/dmw_gated_register.v",
    "rtl/dmw_stepper.v",
    "rtl/dmw_test_pipe.v",
    "rtl/dmw_tile.v",
    "rtl/dmw_tile_elevation.v",
    "rtl/dmw_tile_load.v",
    "rtl/dmw_tile_result.v",
    "rtl/dmw_tile_vertex.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dmw_tb",
    "files": [
      "rtl/dmw_batcher.v",
      "rtl/dmw_bcast.v",
      "rtl/dmw_collect.v",
      "rtl/dmw_counters.v",
      "rtl/dmw_fifo.v",
      "rtl/dmw_find_first.v",
      "rtl/dmw_find_wrap.v",
      "rtl/dmw_height_mem.v",
      "rtl/dmw_onehot_index.v",
      "rtl/dmw_popcount8.v",
      "rtl/dmw_ray_in.v",
      "rtl/dmw_ray_queue.v",
      "rtl/dmw_recip.v",
      "rtl/dmw_recip_seed.v",
      "rtl/dmw_reset_sync.v",
      "rtl/dmw_ring.v",
      "rtl/dmw_ring_compute.v",
      "rtl/dmw_ring_stop.v",
      "rtl/dmw_setup.v",
      "rtl/dmw_setup_mult.v",
      "rtl/dmw_sram_256x256.v",
      "rtl/dmw_sram_64x256.v",
      "rtl/dmw_sub_fifo.v",
      "rtl/dmw_sub_match.v",
      "rtl/dmw_sync.v",
      "rtl/dmw_top.v",
      "tb/models/fakeram7_256x256.v",
      "tb/models/fakeram7_64x256.v",
      "tb/dmw_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "instance": "dut.g_tile[0].u_tile",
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
      "+test=broadcast"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dmw_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/tile/config.mk",
    "sdc": [
      "constraints/dmw_tile.sdc"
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

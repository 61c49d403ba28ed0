{
  "top": "ebp",
  "files": [
    "rtl/ebp_pkg.sv",
    "rtl/ebp_clock_gate.sv",
    "rtl/ebp_ram_128x64.sv",
    "rtl/ebp_ram_64x64.sv",
    "rtl/ebp_fp32_add.sv",
    "rtl/ebp_dequant_lane.sv",
    "rtl/ebp_index_frontend.sv",
    "rtl/ebp_request_steer.sv",
    "rtl/ebp_tag_tracker.sv",
    "rtl/ebp_return_arbiter.sv",
    "rtl/ebp_accumulate_lane.sv",
    "rtl/ebp_pool_buffer.sv",
    "rtl/ebp_bag_tracker.sv",
    "rtl/ebp_drain.sv",
    "rtl/ebp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ebp_tb",
    "files": [
      "tb/models/fakeregfile_128x64.v",
      "tb/models/fakeregfile_64x64.v",
      "tb/ebp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/pool_vectors.hex"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=full+identity",
      "+test=config",
      "+test=reset",
      "+test=single+rowswitch",
      "+test=vectors",
      "+test=special+idletag",
      "+test=poolreset",
      "+test=tagreuse",
      "+test=portstall"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ebp_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/ebp_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Accelerating Recommender Systems via Hardware scale-in"
    ]
  }
}

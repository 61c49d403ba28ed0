{
  "top": "ebp",
  "files": [
    "build/eco1/source/rtl/ebp_pkg.sv",
    "build/eco1/source/rtl/ebp_clock_gate.sv",
    "build/eco1/source/rtl/ebp_ram_128x64.sv",
    "build/eco1/source/rtl/ebp_ram_64x64.sv",
    "build/eco1/source/rtl/ebp_fp32_add.sv",
    "build/eco1/source/rtl/ebp_dequant_lane.sv",
    "build/eco1/source/rtl/ebp_index_frontend.sv",
    "build/eco1/source/rtl/ebp_port_select.sv",
    "build/eco1/source/rtl/ebp_request_steer.sv",
    "build/eco1/source/rtl/ebp_tag_tracker.sv",
    "build/eco1/source/rtl/ebp_return_arbiter.sv",
    "build/eco1/source/rtl/ebp_accumulate_lane.sv",
    "build/eco1/source/rtl/ebp_pool_buffer.sv",
    "build/eco1/source/rtl/ebp_bag_tracker.sv",
    "build/eco1/source/rtl/ebp_drain.sv",
    "build/eco1/source/rtl/ebp.sv"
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
      "build/eco1/source/tb/models/fakeregfile_128x64.v",
      "build/eco1/source/tb/models/fakeregfile_64x64.v",
      "build/eco1/source/tb/ebp_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco1/source/tests/cases/pool_vectors.hex"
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
      "+test=vectors+poolreset",
      "+test=special+idletag",
      "+test=tagreuse",
      "+test=portstall",
      "+test=spread+spreadtoggle+spreadstall+spreadreset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco1/source/model/ebp_model.py",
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

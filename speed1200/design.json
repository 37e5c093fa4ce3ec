{
  "top": "dardanelle_gbt",
  "files": [
    "build/speed1200/rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8333,
      "target_ns": 0.8333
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
    "top": "dardanelle_gbt_tb",
    "files": [
      "build/skip/src/tb/dardanelle_gbt_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/skip/src/tests/cases"
    ],
    "timescale": "1ns/1fs",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=same_bin",
      "+test=node_pairs",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=stream_errors",
      "+test=ring_protocol",
      "+test=splits",
      "+test=prefetch",
      "+test=root_mixed",
      "+test=result_reset",
      "+test=skip_masks"
    ]
  },
  "spec": "build/skip/src/doc/specification.rst",
  "model": "build/skip/src/model/gbt_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "speed1200/config.mk",
    "sdc": [
      "build/speed1200/constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_record_stalls",
    "claimed": 0
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Hardware Architecture for Fast General Object Detection using Aggregated Channel Features",
      "An FPGA based human detection system with embedded platform"
    ]
  }
}

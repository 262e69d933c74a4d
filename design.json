{
  "top": "scid",
  "files": [
    "rtl/scid_pkg.sv",
    "rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.90422,
      "target_ns": 0.90422
    },
    {
      "port": "axi_clk",
      "period_ns": 1.80844,
      "target_ns": 1.80844
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "scid_tb",
    "files": [
      "tb/scid_idle_pkg.sv",
      "tb/scid_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=redecode",
      "+test=combine",
      "+test=rates",
      "+test=errors",
      "+test=tracker",
      "+test=backpressure",
      "+test=axi",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=metric",
      "+test=buffers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/scid_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_decode_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "3GPP TS 38.212, sections 5.1, 5.3.1 and 5.4.1"
    ]
  }
}

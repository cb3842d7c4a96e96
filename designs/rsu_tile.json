{
  "top": "rsu_tile",
  "files": [
    "rtl/rsu_pkg.sv",
    "rtl/rsu_clock_gate.sv",
    "rtl/rsu_delay.sv",
    "rtl/rsu_int_alu.sv",
    "rtl/rsu_fp_align.sv",
    "rtl/rsu_fp_order.sv",
    "rtl/rsu_fp_round.sv",
    "rtl/rsu_fp_sum.sv",
    "rtl/rsu_node.sv",
    "rtl/rsu_totals.sv",
    "rtl/rsu_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "rsu_tile_tb",
    "files": [
      "tests/tile_bench/rsu_tile_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+tile=0 +seed=1",
      "+tile=1 +seed=6",
      "+tile=2 +seed=2",
      "+tile=3 +seed=7",
      "+tile=4 +seed=8",
      "+tile=5 +seed=3",
      "+tile=6 +seed=9",
      "+tile=7 +seed=4",
      "+test=workload +tile=7 +seed=5"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rsu_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rsu_tile.func.sdc"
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

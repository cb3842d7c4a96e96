{
  "top": "colugo_rsu",
  "files": [
    "rtl/rsu_pkg.sv",
    "rtl/colugo_rsu.sv",
    "rtl/rsu_carry_unit.sv",
    "rtl/rsu_clock_gate.sv",
    "rtl/rsu_delay.sv",
    "rtl/rsu_fp_align.sv",
    "rtl/rsu_fp_order.sv",
    "rtl/rsu_fp_round.sv",
    "rtl/rsu_fp_sum.sv",
    "rtl/rsu_int_alu.sv",
    "rtl/rsu_node.sv",
    "rtl/rsu_ready_copy.sv",
    "rtl/rsu_reset_sync.sv",
    "rtl/rsu_result.sv",
    "rtl/rsu_ring_clear_crossing.sv",
    "rtl/rsu_ring_handshake.sv",
    "rtl/rsu_ring_node.sv",
    "rtl/rsu_sequencer.sv",
    "rtl/rsu_spad_bank.sv",
    "rtl/rsu_spill_list.sv",
    "rtl/rsu_sram_clock_gate.sv",
    "rtl/rsu_staging.sv",
    "rtl/rsu_sync.sv",
    "rtl/rsu_tile.sv",
    "rtl/rsu_totals.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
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
    "top": "colugo_rsu_tb",
    "files": [
      "sim/fakeram_256x128.sv",
      "tb/colugo_rsu_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=ops",
      "+test=chains",
      "+test=scratchpad",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both",
      "+test=ring",
      "+test=workload"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rsu_model.py",
  "macros": [
    "fakeram_256x128",
    "rsu_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/colugo_rsu.func.sdc"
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

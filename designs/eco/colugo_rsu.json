{
  "top": "colugo_rsu",
  "files": [
    "build/eco/src/rtl/rsu_pkg.sv",
    "build/eco/src/rtl/colugo_rsu.sv",
    "build/eco/src/rtl/rsu_carry_unit.sv",
    "build/eco/src/rtl/rsu_clock_gate.sv",
    "build/eco/src/rtl/rsu_delay.sv",
    "build/eco/src/rtl/rsu_fp_align.sv",
    "build/eco/src/rtl/rsu_fp_order.sv",
    "build/eco/src/rtl/rsu_fp_round.sv",
    "build/eco/src/rtl/rsu_fp_sum.sv",
    "build/eco/src/rtl/rsu_int_alu.sv",
    "build/eco/src/rtl/rsu_node.sv",
    "build/eco/src/rtl/rsu_ready_copy.sv",
    "build/eco/src/rtl/rsu_reset_sync.sv",
    "build/eco/src/rtl/rsu_result.sv",
    "build/eco/src/rtl/rsu_ring_clear_crossing.sv",
    "build/eco/src/rtl/rsu_ring_handshake.sv",
    "build/eco/src/rtl/rsu_ring_node.sv",
    "build/eco/src/rtl/rsu_sequencer.sv",
    "build/eco/src/rtl/rsu_spad_bank.sv",
    "build/eco/src/rtl/rsu_spill_list.sv",
    "build/eco/src/rtl/rsu_sram_clock_gate.sv",
    "build/eco/src/rtl/rsu_staging.sv",
    "build/eco/src/rtl/rsu_sync.sv",
    "build/eco/src/rtl/rsu_tile.sv",
    "build/eco/src/rtl/rsu_totals.sv"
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

{
  "top": "chirchiq_ltl",
  "files": [
    "build/links/src/rtl/sync_cell.sv",
    "build/links/src/rtl/reset_sync.sv",
    "build/links/src/rtl/clock_gate.sv",
    "build/links/src/rtl/bank_ram.sv",
    "build/links/src/rtl/claim_ram.sv",
    "build/links/src/rtl/binner.sv",
    "build/links/src/rtl/bin_counts.sv",
    "build/links/src/rtl/frame_ctrl.sv",
    "build/links/src/rtl/bin_store.sv",
    "build/links/src/rtl/seed_reader.sv",
    "build/links/src/rtl/match_lane.sv",
    "build/links/src/rtl/compare_tree.sv",
    "build/links/src/rtl/claim_table.sv",
    "build/links/src/rtl/link_output.sv",
    "build/links/src/rtl/cfg_port.sv",
    "build/links/src/rtl/cfg_regs.sv",
    "build/links/src/rtl/chirchiq_ltl.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "cfg_clk",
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
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "chirchiq_ltl_tb",
    "files": [
      "build/links/src/tb/ltl_model.sv",
      "build/links/src/tb/chirchiq_ltl_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": null,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=directed",
      "+test=control",
      "+test=resets",
      "+test=reset_sweep",
      "+test=review",
      "+test=rate",
      "+test=trailer",
      "+test=links"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/links/src/tb/ltl_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pairs_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
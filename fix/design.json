{
  "top": "chirchiq_ltl",
  "files": [
    "build/fix/src/rtl/sync_cell.sv",
    "build/fix/src/rtl/reset_sync.sv",
    "build/fix/src/rtl/clock_gate.sv",
    "build/fix/src/rtl/bank_ram.sv",
    "build/fix/src/rtl/claim_ram.sv",
    "build/fix/src/rtl/binner.sv",
    "build/fix/src/rtl/bin_counts.sv",
    "build/fix/src/rtl/frame_ctrl.sv",
    "build/fix/src/rtl/bin_store.sv",
    "build/fix/src/rtl/seed_reader.sv",
    "build/fix/src/rtl/match_lane.sv",
    "build/fix/src/rtl/compare_tree.sv",
    "build/fix/src/rtl/claim_table.sv",
    "build/fix/src/rtl/link_output.sv",
    "build/fix/src/rtl/cfg_port.sv",
    "build/fix/src/rtl/cfg_regs.sv",
    "build/fix/src/rtl/chirchiq_ltl.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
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
      "build/fix/src/tb/ltl_model.sv",
      "build/fix/src/tb/chirchiq_ltl_tb.sv"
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
  "model": "build/fix/src/tb/ltl_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "fast/constraints/func.sdc"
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
{
  "top": "chirchiq_ltl",
  "files": [
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/bank_ram.sv",
    "rtl/claim_ram.sv",
    "rtl/binner.sv",
    "rtl/bin_counts.sv",
    "rtl/frame_ctrl.sv",
    "rtl/bin_store.sv",
    "rtl/seed_reader.sv",
    "rtl/match_lane.sv",
    "rtl/compare_tree.sv",
    "rtl/claim_table.sv",
    "rtl/link_output.sv",
    "rtl/cfg_port.sv",
    "rtl/cfg_regs.sv",
    "rtl/chirchiq_ltl.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.943, "target_ns": 0.943},
    {"port": "cfg_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "cfg_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "chirchiq_ltl_tb",
    "files": ["tb/ltl_model.sv", "tb/chirchiq_ltl_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": null,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=directed",
      "+test=control",
      "+test=resets",
      "+test=reset_sweep",
      "+test=review",
      "+test=rate"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/ltl_model.sv",
  "macros": ["fakeram_256x128", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_pairs_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

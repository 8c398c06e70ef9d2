{
  "top": "pme",
  "files": [
    "rtl/pme_pkg.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_table.sv",
    "rtl/sram_dirty.sv",
    "rtl/sram_info.sv",
    "rtl/lookup_lane.sv",
    "rtl/commit_window.sv",
    "rtl/dirty_tracker.sv",
    "rtl/migration_ctrl.sv",
    "rtl/inval_unit.sv",
    "rtl/cfg_regs.sv",
    "rtl/pass_through.sv",
    "rtl/pme.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "clk_fab", "period_ns": 1.0, "target_ns": 1.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_fab_n", "active": "low", "sync": false}],
  "bench": {
    "top": "pme_tb",
    "files": ["tb/pme_ref.sv", "tb/pme_tb.sv"],
    "inc": [],
    "data": ["tests/cases/protocol_cases.txt"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=directed", "+test=random +seed=1", "+test=random +seed=2", "+test=random +seed=3", "+test=random +seed=4", "+test=reset +seed=1", "+test=reset +seed=2"]
  },
  "spec": "doc/specification.rst",
  "model": "tb/pme_ref.sv",
  "macros": ["fakeregfile_64x64", "fakeregfile_128x64", "fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/pme_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

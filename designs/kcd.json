{
  "top": "kcd",
  "files": [
    "rtl/kcd_pkg.sv",
    "rtl/kcd_sram_tag.sv",
    "rtl/kcd_sram_context.sv",
    "rtl/kcd_sram_directory.sv",
    "rtl/kcd_clock_gate.sv",
    "rtl/kcd_sync.sv",
    "rtl/kcd_reset_sync.sv",
    "rtl/kcd_vpipe.sv",
    "rtl/kcd_dir.sv",
    "rtl/kcd.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "clk_fab", "period_ns": 2.0, "target_ns": 2.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_fab_n", "active": "low", "sync": false}],
  "bench": {
    "top": "kcd_tb",
    "files": ["tb/kcd_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/interface.rst",
  "model": "model/kcd_model_pkg.sv",
  "macros": ["fakeram7_256x32", "fakeram_256x128", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/kcd.sdc"]},
  "goal": {"figure": "bench_lookups_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

{
  "top": "pbc",
  "files": [
    "rtl/pbc_pkg.sv",
    "rtl/pbc_sync.sv",
    "rtl/pbc_reset_sync.sv",
    "rtl/pbc_resets.sv",
    "rtl/pbc_clock_gate.sv",
    "rtl/pbc_sram_512x32.sv",
    "rtl/pbc_sram_256x32.sv",
    "rtl/pbc_counter.sv",
    "rtl/pbc_registers.sv",
    "rtl/pbc_staging.sv",
    "rtl/pbc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 8.0, "target_ns": 8.0},
    {"port": "reg_clk", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "pbc_tb",
    "files": ["model/pbc_reference.sv", "tb/pbc_dram_model.sv", "tb/pbc_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/interface.rst",
  "model": "model/pbc_reference.sv",
  "macros": ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_write_cycles_per_cell", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

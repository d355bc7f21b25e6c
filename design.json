{
  "top": "pbc",
  "files": [
    "rtl/pbc_pkg.sv",
    "rtl/pbc_clock_gate.sv",
    "rtl/pbc_counter.sv",
    "rtl/pbc_ddr2_init.sv",
    "rtl/pbc_dfi_read.sv",
    "rtl/pbc_dfi_write.sv",
    "rtl/pbc_egress_buffer.sv",
    "rtl/pbc_ingress.sv",
    "rtl/pbc_pending_control.sv",
    "rtl/pbc_queue.sv",
    "rtl/pbc_read_requester.sv",
    "rtl/pbc_registers.sv",
    "rtl/pbc_reorder.sv",
    "rtl/pbc_reset_sync.sv",
    "rtl/pbc_resets.sv",
    "rtl/pbc_scheduler.sv",
    "rtl/pbc_scheduler_command.sv",
    "rtl/pbc_scheduler_refresh.sv",
    "rtl/pbc_scheduler_select.sv",
    "rtl/pbc_scheduler_timer.sv",
    "rtl/pbc_secded_decode.sv",
    "rtl/pbc_secded_encode.sv",
    "rtl/pbc_sram_256x32.sv",
    "rtl/pbc_sram_512x32.sv",
    "rtl/pbc_staging.sv",
    "rtl/pbc_sync.sv",
    "rtl/pbc_window.sv",
    "rtl/pbc_write_walker.sv",
    "rtl/pbc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "reg_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pbc_tb",
    "files": [
      "model/pbc_reference.sv",
      "tb/pbc_dram_model.sv",
      "tb/pbc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=skewed +seed=2",
      "+test=registers +seed=3",
      "+test=resets +seed=4",
      "+test=ecc +seed=5",
      "+test=fairness +seed=6",
      "+test=small_frames +seed=7",
      "+test=credits +seed=8",
      "+test=latency +seed=9",
      "+test=queue_limit +seed=10",
      "+test=init +seed=11",
      "+test=scheduler +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/pbc_reference.sv",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_write_cycles_per_cell",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

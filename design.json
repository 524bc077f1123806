{
  "top": "egf",
  "files": [
    "rtl/egf_pkg.sv",
    "rtl/egf_reset_sync.sv",
    "rtl/egf_clock_gate.sv",
    "rtl/egf_gated_register.sv",
    "rtl/egf_sram_queue.sv",
    "rtl/egf_sram_bank.sv",
    "rtl/egf_regs_slave.sv",
    "rtl/egf_regs.sv",
    "rtl/egf_ingress.sv",
    "rtl/egf_queues.sv",
    "rtl/egf_merger.sv",
    "rtl/egf_latency.sv",
    "rtl/egf_product.sv",
    "rtl/egf_sine_table.sv",
    "rtl/egf_sine_point.sv",
    "rtl/egf_sine.sv",
    "rtl/egf_grid_offset.sv",
    "rtl/egf_grid_index.sv",
    "rtl/egf_compensation.sv",
    "rtl/egf_sensor_model.sv",
    "rtl/egf_row_scheduler.sv",
    "rtl/egf_lane.sv",
    "rtl/egf_bank_update.sv",
    "rtl/egf_grid_clear.sv",
    "rtl/egf_stream_out.sv",
    "rtl/egf_grid.sv",
    "rtl/egf.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.937, "target_ns": 0.937},
    {"port": "clk_cfg", "period_ns": 1.874, "target_ns": 1.874}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_cfg_n", "active": "low", "sync": false}],
  "bench": {
    "top": "egf_tb",
    "files": ["tb/egf_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=columns",
      "+test=epochs",
      "+test=late",
      "+test=order",
      "+test=overlap",
      "+test=regs",
      "+test=resets",
      "+test=tables",
      "+test=wrap",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/egf_model.py",
  "macros": ["fakeram_256x128", "fakeram7_256x256"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/egf_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}

rtl/egf_pkg.sv
rtl/egf_reset_sync.sv
rtl/egf_clock_gate.sv
rtl/egf_gated_register.sv
rtl/egf_sram_queue.sv
rtl/egf_sram_bank.sv
rtl/egf_regs_slave.sv
rtl/egf_regs.sv
rtl/egf_ingress.sv
rtl/egf_queues.sv
rtl/base/egf_merger.sv
rtl/egf_latency.sv
rtl/egf_product.sv
rtl/egf_sine_table.sv
rtl/egf_sine_point.sv
rtl/egf_sine.sv
rtl/egf_grid_offset.sv
rtl/egf_grid_index.sv
rtl/egf_compensation.sv
rtl/egf_sensor_model.sv
rtl/egf_row_scheduler.sv
rtl/egf_lane.sv
rtl/egf_bank_update.sv
rtl/egf_grid_clear.sv
rtl/egf_stream_out.sv
rtl/egf_grid.sv
rtl/egf.sv

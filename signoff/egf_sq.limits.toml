kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power for the drop analysis (estimates of 1.067 GHz scaled to 1.2 GHz)
[power]
macro_mw = { fakeram7_256x256 = 9.0, fakeram_256x128 = 4.5 }

# clocks of the 1.2 GHz grade, as egf_1200
[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 1.666
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# port budgets
[[timing.port]]
name = "det_*"
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

[[timing.port]]
name = "grid_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.840]
output_ns = [0.0, 0.840]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# throughput and latency of the workload
[[goal]]
figure = "bench_lane_cells_per_cycle"
min = 1.0

[[goal]]
figure = "bench_release_latency_cycles"
max = 20

# margins of the grade: setup room for a metal-only change on the spares, hold as released
[[goal]]
figure = "setup_slack_ns"
min = 0.010

[[goal]]
figure = "hold_slack_ns"
min = 0.005

# outline of the central SoC's slot: a square of 199.962 x 199.8 um (3,703 sites by
# 740 rows). The figure counts the die, and the utilization over the core is the
# project's own check.
[[goal]]
figure = "die_area_um2"
min = 39952.2
max = 39952.6

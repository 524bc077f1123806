kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power for the drop analysis (estimates of 1.067 GHz scaled to 1.2 GHz): every macro is a
# 256x128, the queues and the halves of the grid banks alike
[power]
macro_mw = { fakeram_256x128 = 4.5 }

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

# outline of release 2.0's slot, which the derivative takes unchanged: 256.392 x 192.78 um
# with a 64.098 x 64.26 um notch at the northeast corner. The figure counts the bounding
# box, so the L, the pins and the utilization are the project's own checks.
[[goal]]
figure = "die_area_um2"
min = 49427.0
max = 49427.5

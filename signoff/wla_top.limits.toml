# ======================================================================
# wla_top.limits.toml
# Sign-off limits of the top level
# ======================================================================
kind = "block"
kit = "asap7"
cells = 30000

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = ["csr_clk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

[[timing.port]]
name = ["disp_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name = ["csr_*"]
modes = ["func", "shift"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]

[[timing.port]]
name = ["simd*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[limits]
ir_drop_pct = 1.5

[power.macro_mw]
fakeram7_64x256 = 3.0
fakeram7_128x64 = 3.0
fakeram7_64x28 = 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[[goal]]
figure = "bench_launch_latency_cycles"
max = 14

[[goal]]
figure = "bench_id_lanes"
min = 8
max = 16

[[goal]]
figure = "wave_issue_lane_cycles"
value = "bench_wave_cycles * bench_id_lanes"
max = 96

# Outline at RTL freeze: four partitions in a row with their channels and
# the north band
[[goal]]
figure = "die_area_um2"
max = 124300

# Area recovery of release 1.1: standard-cell area about 5% under
# release 1.0 (4,007 um2)
[[goal]]
figure = "cell_area_um2"
max = 3800

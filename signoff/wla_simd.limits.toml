# ======================================================================
# wla_simd.limits.toml
# Sign-off limits of the partition
# ======================================================================
kind = "block"
kit = "asap7"
cells = 48000

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

[limits]
ir_drop_pct = 1.5

[power.macro_mw]
fakeram7_64x256 = 3.0
fakeram_32x46 = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[goal]]
figure = "bench_id_lanes"
min = 8
max = 16

[[goal]]
figure = "wave_issue_lane_cycles"
value = "bench_wave_cycles * bench_id_lanes"
max = 96

# Outline at RTL freeze: 46% starting utilization at about 2:1
[[goal]]
figure = "die_area_um2"
max = 18500

# Area recovery of release 1.1: standard-cell area about 5% under
# release 1.0 (2,510 um2)
[[goal]]
figure = "cell_area_um2"
max = 2375

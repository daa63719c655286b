# Kowloon-LDS top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 32000                  # twice the planned 16,000

[limits]
ir_drop_pct = 1.8              # top share of 2.4% at peak power (3% at 1.25 times peak, flat)

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# core clock in functional and BIST modes
[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

# core clock in scan shift
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# register port clock, asynchronous to the core clock
[[timing.clock]]
name = "reg_clk"
modes = ["func", "bist", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# near-unit port
[[timing.port]]
name = "near_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.41]
output_ns = [0.0, 0.41]

# far-unit link
[[timing.port]]
name = "far_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.59]
output_ns = [0.0, 0.59]

# register port
[[timing.port]]
name = "reg_*"
modes = ["func", "bist", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# every other port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# every other port, and drivers and loads everywhere
[[timing.port]]
name = "*"
input_pct = [0.0, 35.0]
output_pct = [0.0, 35.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# conflict-free loads and stores, both units
[[goal]]
figure = "bench_lanes_per_cycle"
min = 16

# conflict-free FP32 atomic adds, both units: 8 lanes a cycle with the
# 2 atomic units per partition that the specification accepts and the design has
[[goal]]
figure = "bench_atomic_lanes_per_cycle"
min = 8

# outline at RTL freeze: eight partitions at 46% start utilization, 10 um
# channels and the spine (558.144 x 315.090 um)
[[goal]]
figure = "die_area_um2"
max = 176000

# Kowloon-LDS partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 50000                  # twice the planned 25,000

[limits]
ir_drop_pct = 0.6              # partition share of 2.4% at peak power (3% at 1.25 times peak, flat)

[routing]
top_layer = "M6"
top_supply_layer = "M6"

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

# outline at RTL freeze: 46% start utilization (124.848 x 125.280 um)
[[goal]]
figure = "die_area_um2"
max = 15700

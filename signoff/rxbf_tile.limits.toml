# Specification limits for the hardened tile, instantiated 16 times in rxbf_cluster
kind = "block"
kit = "asap7"

# planned size ceiling, twice the 25,000-cell estimate
cells = 50000

# tile share of the 3% static drop budget; the top holds the other 2.2%
[limits]
ir_drop_pct = 0.8

# tiles route M1 to M6; the top owns M7 and the M8/M9 power mesh
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# core clock, 900 MHz in functional mode
[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.035]

# scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# outline at RTL freeze: the tile at 62% placed utilization, 90.9 x 45.4 um
[[goal]]
figure = "die_area_um2"
max = 4125.0

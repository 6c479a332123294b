# Specification limits for the receive beamforming cluster (top level)
kind = "block"
kit = "asap7"

# planned size ceiling of the top's own logic, twice the 15,000-cell estimate
cells = 30000

# top share of the 3% static drop budget; each tile holds the other 0.8%
[limits]
ir_drop_pct = 2.2

# signals up to M7; M8 and M9 carry power
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# configuration clock, 100 MHz, asynchronous to the core clock
[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# core clock, 900 MHz
[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.035]

# scan shift at 100 MHz on both clocks
[[timing.clock]]
name = "*"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# sample ingest, adjacent front end at the north edge
[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# beam output, image processor farther away at the south edge
[[timing.port]]
name = ["beam_*"]
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# register port at the east edge, on the configuration clock
[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# core reset and any other core-clock port in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# every port in scan shift, 30% of the 10 ns shift period each way
[[timing.port]]
name = ["*"]
modes = ["scan_shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# throughput at full rate: one beam sample every 16 cycles
[[goal]]
figure = "bench_beam_interval_cycles"
max = 16.0

# outline at RTL freeze: two columns of eight tiles, 2 um channels, the spine
# and the north and south strips, 194.9 x 393.9 um
[[goal]]
figure = "die_area_um2"
max = 76800.0

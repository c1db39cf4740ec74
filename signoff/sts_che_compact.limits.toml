# STS channel estimator macro, release 1.3 compact derivative: the specification's limits, the power goal of 1.2 and a smaller outline
kind = "block"
kit = "ihp-sg13g2"

# planned size is about 32,000 cells; this is a ceiling at twice that
cells = 64000

# 3% per rail in all, 2.5% of it inside the macro and 0.5% in the row
[limits]
ir_drop_pct = 2.5

# TopMetal2 belongs to the chip
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# compute clock, chip rate over four
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.012
uncertainty_ns = [0.05, 0.24]

# register clock from the reference oscillator
[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 26.041
uncertainty_ns = [0.05, 0.24]

# scan shift at 50 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.24]

# sample bus
[[timing.port]]
name = "sample_*"
modes = ["func"]
input_ns = [0.0, 3.6]
driver = "sg13g2_buf_2"
load_ff = 20

# readout
[[timing.port]]
name = "readout_*"
modes = ["func"]
output_ns = [0.0, 3.2]
driver = "sg13g2_buf_2"
load_ff = 20

# register port, 40% of the register clock
[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "sg13g2_buf_2"
load_ff = 20

# pass-through from the west neighbour
[[timing.port]]
name = "west_*"
modes = ["func"]
input_ns = [0.0, 4.0]
driver = "sg13g2_buf_2"
load_ff = 10

# pass-through to the east neighbour
[[timing.port]]
name = "east_*"
modes = ["func"]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_2"
load_ff = 10

# segment update, last sample to the last write of the combined CIR
[[goal]]
figure = "bench_segment_update_cycles"
max = 128

# compact outline of the derivative: 1,294.56 by 1,621.62 um die, 20% below the 1.0 die
[[goal]]
figure = "die_area_um2"
max = 2100000

# power on the testbench's sustained workload, typical corner, func mode,
# over the whole run, as release 1.2
[power]
mode = "func"
workload = "test=workload"
from_ns = 0

[[goal]]
figure = "power_mw"
max = 26.5

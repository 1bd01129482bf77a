# Bhilai-ACQ accumulation partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 0.75

[routing]
top_layer = "M5"

[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["scan"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "bist"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["scan"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

# Outline at RTL freeze: the frozen cells and eight register files at 54% starting
# utilization, a 5:1 to 5.2:1 shape and the pin margin
[[goal]]
figure = "die_area_um2"
max = 13300

# Bharal-TLB translation slice: limits from the specification
kind = "block"
kit = "asap7"

# Planned size 24,000 cells, held at twice that
cells = 48000

# 3% at 1.25 times the heavier load is 2.4% at the workload's power, 0.6% of it inside the slice
[limits]
ir_drop_pct = 0.6

# Slices use M1 to M6 for signals and power
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Core clock, functional and BIST
[[timing.clock]]
name = ["clk"]
modes = ["func", "bist"]
period_ns = 0.943
uncertainty_ns = [0.010, 0.030]

# Core clock, scan shift and capture
[[timing.clock]]
name = ["clk"]
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["func", "bist", "shift", "capture"]
uncertainty_ns = [0.010, 0.030]

# Outline at 54% utilization from the frozen RTL's cell and macro area: die 255 x 86.62 um
[[goal]]
figure = "die_area_um2"
max = 22100

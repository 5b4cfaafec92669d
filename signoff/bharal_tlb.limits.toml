# Bharal-TLB unit top level: limits from the specification
kind = "block"
kit = "asap7"

# Planned size 13,000 cells of the top's own, held at twice that
cells = 26000

# 3% at 1.25 times the heavier load is 2.4% at the workload's power, 1.8% of it from bump to slice pin
[limits]
ir_drop_pct = 1.8

# Signals to M7, power on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Core clock, functional, BIST and JTAG
[[timing.clock]]
name = ["clk"]
modes = ["func", "bist", "jtag"]
period_ns = 0.943
uncertainty_ns = [0.010, 0.030]

# Control clock, core clock divided by two
[[timing.clock]]
name = ["ctl_clk"]
modes = ["func", "bist", "jtag"]
period_ns = 1.886
uncertainty_ns = [0.010, 0.030]

# Both clock pins at 100 MHz in scan shift and capture
[[timing.clock]]
name = ["clk", "ctl_clk"]
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# JTAG test clock, asynchronous
[[timing.clock]]
name = ["tck"]
modes = ["func", "bist", "shift", "capture", "jtag"]
period_ns = 40.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["func", "bist", "shift", "capture", "jtag"]
uncertainty_ns = [0.010, 0.030]

# Footprint link, fp_ready held to the result link's output delay
[[timing.port]]
name = ["fp_*"]
modes = ["func", "bist", "jtag"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.425]

# Result link
[[timing.port]]
name = ["res_*"]
modes = ["func", "bist", "jtag"]
output_ns = [0.0, 0.425]

# L2 read port
[[timing.port]]
name = ["l2_*"]
modes = ["func", "bist", "jtag"]
input_ns = [0.0, 0.510]
output_ns = [0.0, 0.510]

# Control port, against ctl_clk
[[timing.port]]
name = ["axil_*"]
modes = ["func", "bist", "jtag"]
input_ns = [0.0, 0.940]
output_ns = [0.0, 0.940]

# JTAG, scan and clock ports in functional modes
[[timing.port]]
name = ["*"]
modes = ["func", "bist", "jtag"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Every port in scan modes
[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Full-rate all-hit workload, from the bench's FIGURE lines
[[goal]]
figure = "bench_translations_per_cycle"
min = 64.0

[[goal]]
figure = "bench_hit_latency_cycles"
max = 8

# Unit outline: slice outlines of 255 x 86.62 um in one column, eight channels of at most 10 um,
# a 30 um south strip and 5 um port strips west and east, so 265 x 803.4 um
[[goal]]
figure = "die_area_um2"
max = 213100

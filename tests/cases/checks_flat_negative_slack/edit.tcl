# Uncertainty beyond the design's margins

# Widen both margins of clk past the slack of its worst paths
set_clock_uncertainty -setup 500 [get_clocks clk]
set_clock_uncertainty -hold 200 [get_clocks clk]

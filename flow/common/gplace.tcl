# Global placement

source $::env(PROJECT_ROOT)/flow/common/procs.tcl
open_stage

# Drop synthesis buffers and buffer every port
remove_buffers
buffer_ports

# Place for timing
global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1
estimate_parasitics -placement

# Repair slew, capacitance and fanout
repair_design
estimate_parasitics -placement

# Size and buffer the setup paths, so that placed slack shows the logic and not a weak driver
repair_timing -setup
estimate_parasitics -placement

# Measure utilization: cells with taps, plus macros, over the core
set used [utilization]
puts [format "flow: utilization %.1f%% (cells %.1f um2, macros %.1f um2, core %.1f um2)" \
  [dict get $used percent] [dict get $used cells] [dict get $used macros] [dict get $used core]]
report_worst_slack -max
report_tns

save_stage

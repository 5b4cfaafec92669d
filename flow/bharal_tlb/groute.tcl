# Global routing and repair of the top

source $::env(PROJECT_ROOT)/flow/common/procs.tcl
open_stage both 1
set_propagated_clock [all_clocks]
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)

# Route with CUGR, which takes the column's through wires to M7
global_route -use_cugr -verbose -allow_congestion

# Repair slew and capacitance on routed parasitics. A second CUGR route in the same session
# overflowed by 27,416 and stopped with GRT-0076, so the next stage routes again.
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 10

# Repair setup and hold again on routed parasitics. In trial top-stages-2 the routed clock trunk
# and the column's nets moved hold from -42 ps after the placement-based repair to -218 ps, and
# setup from -157 to -236 ps.
repair_timing -setup -setup_margin 0 -skip_pin_swap
unset_dont_use [get_lib_cells */HB*xp67*]
if {[catch {repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent 20} message]} {
  puts "flow: hold repair stopped: $message"
}
set_dont_use [get_lib_cells */HB*xp67*]
repair_timing -setup -setup_margin 0 -skip_pin_swap
detailed_placement
check_placement -verbose
save_stage

# Report the worst of both corners
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -violators

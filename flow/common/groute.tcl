# Global routing and repair

source $::env(PROJECT_ROOT)/flow/common/procs.tcl
open_stage both 1
set_propagated_clock [all_clocks]
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
set cugr [expr {$::env(GRT_USE_CUGR) ? "-use_cugr" : ""}]

# Reroute after a repair: incrementally with the stock router, afresh with CUGR, which takes
# seconds
proc reroute {cugr report} {
  if {$cugr ne ""} {
    detailed_placement
    global_route -use_cugr -verbose
  } else {
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $::env(BUILD_DIR)/$report
  }
}

# Route
global_route {*}$cugr -congestion_iterations 50 -congestion_report_file $::env(BUILD_DIR)/congestion.rpt -verbose

# Repair on routed parasitics, rerouting what the repairs move
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 10
reroute $cugr congestion_repair.rpt

estimate_parasitics -global_routing
# Slack from global routes read up to 10 ps better than sign-off's extraction of the routed slice,
# so setup is repaired here with that much more margin
repair_timing -setup -setup_margin [expr {$::env(SETUP_MARGIN_PS) + 10}] -skip_pin_swap
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent 40
# The timing repairs come after the slew repair and change the nets' loads. On the slice of
# f1a2220 sign-off read up to 0.339 ns of slew at SS on four pins (limit 0.32), so slew is
# repaired once more, with more margin
repair_design -slew_margin 30 -cap_margin 10
reroute $cugr congestion_timing.rpt
check_placement -verbose
save_stage

# Report the worst of both corners
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -violators

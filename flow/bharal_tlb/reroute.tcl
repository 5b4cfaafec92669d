# Final global route of the top

source $::env(PROJECT_ROOT)/flow/common/procs.tcl
source $::env(PROJECT_ROOT)/flow/bharal_tlb/detours.tcl
open_stage both 1
set_propagated_clock [all_clocks]
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route again, for the guides of the nets that the repairs changed
global_route -use_cugr -verbose -allow_congestion
guide_detours $::env(GRT_DETOUR_LIMIT_UM) 20

# Give each detoured net a corridor over its pins
straighten_detours $::env(GRT_DETOUR_LIMIT_UM) $::env(GRT_CORRIDOR_UM)
guide_detours $::env(GRT_DETOUR_LIMIT_UM) 5
save_stage

# Report the worst of both corners, on the router's own routes
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -violators

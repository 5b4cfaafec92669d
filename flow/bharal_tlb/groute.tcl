# Global routing of the top

source $::env(PROJECT_ROOT)/flow/common/procs.tcl
open_stage both 1
set_propagated_clock [all_clocks]
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)

# Route with CUGR, and repair nothing here. Every repair after a CUGR route stopped with GRT-0076
# on a clock delay net that CUGR left without routes, so the top's repairs end at the repair stage.
global_route -use_cugr -verbose -allow_congestion
save_stage

# Report the worst of both corners on placement parasitics
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

# Final global route and power straps of the top

source $::env(PROJECT_ROOT)/flow/common/procs.tcl
open_stage both 1
set_propagated_clock [all_clocks]
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
global_route -use_cugr -verbose -allow_congestion

# Build the straps over the routed column
pdngen -ripup
set pdn_straps 1
source $::env(PROJECT_ROOT)/flow/bharal_tlb/pdn_grid.tcl
pdngen
save_stage

# Report the worst of both corners
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -violators

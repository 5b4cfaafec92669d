# Detailed routing

source $::env(PROJECT_ROOT)/flow/common/procs.tcl
open_stage slow 1

detailed_route -output_drc $::env(BUILD_DIR)/route_drc.rpt -droute_end_iter 64 -verbose 1
if {![design_is_routed]} {
  error "design has unrouted nets"
}

save_stage

# Detailed routing

source $::env(PROJECT_ROOT)/flow/common/procs.tcl
open_stage slow 1

# A level may cap the router's passes (DROUTE_END_ITER), so that a layout that does not route clean
# still reaches sign-off, which then counts what is left
set end_iter [expr {[info exists ::env(DROUTE_END_ITER)] ? $::env(DROUTE_END_ITER) : 64}]
detailed_route -output_drc $::env(BUILD_DIR)/route_drc.rpt -droute_end_iter $end_iter -verbose 1
if {![design_is_routed]} {
  error "design has unrouted nets"
}

save_stage

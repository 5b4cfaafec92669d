# Detailed routing of the top
#
# As the common stage, but in rounds of at most four passes (flow/bharal_tlb/eco_route.tcl): the
# fifth pass of top-route-11's route held one worker for over 45 minutes while the process grew
# to 34 GB. Each later round starts again from the saved wires.

source $::env(PROJECT_ROOT)/flow/common/procs.tcl
source $::env(PROJECT_ROOT)/flow/bharal_tlb/eco_route.tcl
open_stage slow 1
set block [ord::get_db_block]

set markers [eco_detailed_route $block droute $::env(BUILD_DIR)/route_drc.rpt]
puts "flow: $markers router markers left"
if {![design_is_routed]} {
  error "design has unrouted nets"
}

save_stage

# Detailed routing of the top
#
# As the common stage, but in one round of at most four passes (flow/bharal_tlb/eco_route.tcl):
# the fifth pass of top-route-11's route held one worker for over 45 minutes while the process
# grew to 34 GB. The stage runs no later round: a new round in the same session starts again over
# the whole die and removed no marker on top-route-11 or -12, and on top-route-17 its first two
# passes took 32 minutes each on 14 threads and went from 1 marker to 2. The eco stage takes the
# wires of the nets in the markers left ahead of its own route.

source $::env(PROJECT_ROOT)/flow/common/procs.tcl
source $::env(PROJECT_ROOT)/flow/bharal_tlb/eco_route.tcl
set eco_route_rounds 0
open_stage slow 1
set block [ord::get_db_block]

set markers [eco_detailed_route $block droute $::env(BUILD_DIR)/route_drc.rpt]
puts "flow: $markers router markers left"
if {![design_is_routed]} {
  error "design has unrouted nets"
}

save_stage

# One later routing round of a stage that routes with route_clean (route_markers.tcl), in an
# OpenROAD session of its own: read the round's database (ROUND_DB), give the nets of the last
# report's markers (ROUND_REPORT) columns of their own and take their wires and their neighbours',
# route with the stage's passes per round (ROUND_PASSES), and write the database back. A net left
# unrouted is an error.

source $::env(PROJECT_ROOT)/flow/common/procs.tcl
source $::env(PROJECT_ROOT)/flow/bharal_tlb/eco_route.tcl
source $::env(PROJECT_ROOT)/flow/bharal_tlb/route_markers.tcl
foreach name {ROUND_DB ROUND_REPORT ROUND_STAGE ROUND_PASSES} {
  if {![info exists ::env($name)]} {
    error "route_round.tcl needs $name"
  }
}
set ::env(STAGE_IN) $::env(ROUND_DB)
open_stage slow
set block [ord::get_db_block]
set moved [reguide_marker_nets $block $::env(ROUND_REPORT)]
puts "flow: $moved marker nets given a column of their own"
set dropped [drop_marker_wires $block $::env(ROUND_REPORT)]
puts "flow: $dropped nets in and beside the markers lose their wires"
# The stage's passes per round
set ::eco_route_rounds 0
set ::eco_route_passes $::env(ROUND_PASSES)
set markers [eco_detailed_route $block $::env(ROUND_STAGE) $::env(ROUND_REPORT)]
if {![design_is_routed]} {
  error "design has unrouted nets"
}
write_db $::env(ROUND_DB)
puts "flow: $markers markers; wrote $::env(ROUND_DB)"

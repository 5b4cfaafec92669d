# One later route of a stage that routes with route_clean (route_markers.tcl), in an OpenROAD
# session of its own: read the database (ROUND_DB); unless the route before stopped on DRT-1231
# (ROUND_RESTART), give the nets of the last report's markers (ROUND_REPORT) columns of their own
# and take their wires and their neighbours'; route with the stage's passes per round
# (ROUND_PASSES); write the database back, and the markers (-1 after DRT-1231) to ROUND_DB.markers.
# A net left unrouted after a route is an error.

source $::env(PROJECT_ROOT)/flow/common/procs.tcl
source $::env(PROJECT_ROOT)/flow/bharal_tlb/eco_route.tcl
source $::env(PROJECT_ROOT)/flow/bharal_tlb/route_markers.tcl
foreach name {ROUND_DB ROUND_REPORT ROUND_STAGE ROUND_PASSES ROUND_RESTART} {
  if {![info exists ::env($name)]} {
    error "route_round.tcl needs $name"
  }
}
set ::env(STAGE_IN) $::env(ROUND_DB)
open_stage slow
set block [ord::get_db_block]
if {!$::env(ROUND_RESTART)} {
  set moved [reguide_marker_nets $block $::env(ROUND_REPORT)]
  puts "flow: $moved marker nets given a column of their own"
  set dropped [drop_marker_wires $block $::env(ROUND_REPORT)]
  puts "flow: $dropped nets in and beside the markers lose their wires"
}
set ::route_clean_passes $::env(ROUND_PASSES)
set markers [route_once $block $::env(ROUND_STAGE) $::env(ROUND_REPORT)]
if {$markers >= 0 && ![design_is_routed]} {
  error "design has unrouted nets"
}
write_db $::env(ROUND_DB)
set handle [open $::env(ROUND_DB).markers w]
puts $handle $markers
close $handle
puts "flow: $markers markers; wrote $::env(ROUND_DB)"

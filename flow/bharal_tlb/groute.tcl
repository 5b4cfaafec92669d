# Global routing and repair of the top

source $::env(PROJECT_ROOT)/flow/common/procs.tcl
source $::env(PROJECT_ROOT)/flow/bharal_tlb/detours.tcl
open_stage both 1
source $::env(PROJECT_ROOT)/flow/bharal_tlb/input_hold.tcl
set_propagated_clock [all_clocks]
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# No wire in the unusable gap between the straps of an M7 pair (detours.tcl)
block_strap_gaps M7

# Route with CUGR, which takes the column's through wires to M7
global_route -use_cugr -verbose -allow_congestion
guide_detours $::env(GRT_DETOUR_LIMIT_UM) 20

# Repair slew and capacitance on routed parasitics. Neither a second CUGR route in the same
# session (GRT-0076) nor the stock router's incremental route serves here: the stock router sent
# the repaired nets round the column and left 1,002 setup misses (top-trial-5), so the reroute
# stage gives the repaired nets guides and keeps this route for the rest.
estimate_parasitics -global_routing

# Port registers clocked early against the mean arrival get delay buffers on their clock pin. The
# placement's estimate of the clock wires does not serve for this: on top-route-8a it put
# u_bus_stage3/bc_vol_out[2] 79.0 ps after a mean of 828.6 ps at SS, where sign-off had read the
# same register of top-route-6 69.8 ps before a mean of 772.2 ps.
# The buffers go in through the resizer, which legalizes them with the detailed placer; that
# placer is set up first (without it insert_buffer stopped top-route-8 in Opendp::pointOffMacro).
source $::env(PROJECT_ROOT)/flow/bharal_tlb/port_registers.tcl
detailed_placement
delay_early_port_registers clk clock_port_delay 1
repair_design -slew_margin 20 -cap_margin 10

# Repair setup and hold again on routed parasitics, without buffer removal: its move stopped the
# global-route stage of top-route-8a with a segmentation fault (Resizer::stitchTrees, under
# UnbufferMove in the first setup repair). In trial top-stages-2 the routed clock trunk
# and the column's nets moved hold from -42 ps after the placement-based repair to -218 ps, and
# setup from -157 to -236 ps.
# The repairs' incremental global route can lose the route of a net (GRT-0304, "fail to restore
# routing segments from guides"; its cause is not found) and then stop on RSZ-0074 ("failed to
# build tree from global routes"), as the first setup repair of top-route-11 did on a u_arbiter
# net. The stage then goes on with parasitics estimated from placement for the rest of its
# repairs; the eco stage repairs on the extracted detailed route in any case.
set ::groute_parasitics global_routing
proc groute_repair {args} {
  if {![catch {{*}$args} message]} {
    return
  }
  if {$::groute_parasitics ne "global_routing" || ![string match *RSZ-0074* $message]} {
    error $message
  }
  puts "flow: [lindex $args 0] [lindex $args 1] stopped on the global routes ($message); the stage's repairs go on with placement parasitics"
  set ::groute_parasitics placement
  estimate_parasitics -placement
  {*}$args
}
groute_repair repair_timing -setup -setup_margin 0 -skip_pin_swap -skip_buffer_removal
unset_dont_use [get_lib_cells */HB*xp67*]
hold_inputs_early
if {[catch {groute_repair repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent 20} message]} {
  puts "flow: hold repair stopped: $message"
}
set_dont_use [get_lib_cells */HB*xp67*]
hold_inputs_as_constrained
groute_repair repair_timing -setup -setup_margin 0 -skip_pin_swap -skip_buffer_removal
puts "flow: the stage's repairs ended on [string map {_ { }} $::groute_parasitics] parasitics"
detailed_placement
check_placement -verbose
save_stage

# Report the worst of both corners (on the global routes, which the repairs may have broken: see
# above)
if {[catch {estimate_parasitics -global_routing} message]} {
  puts "flow: no report on the global routes: $message"
  estimate_parasitics -placement
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -violators

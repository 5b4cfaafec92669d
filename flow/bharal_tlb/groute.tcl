# Global routing and repair of the top

source $::env(PROJECT_ROOT)/flow/common/procs.tcl
source $::env(PROJECT_ROOT)/flow/bharal_tlb/detours.tcl
open_stage both 1
source $::env(PROJECT_ROOT)/flow/bharal_tlb/input_hold.tcl
set_propagated_clock [all_clocks]
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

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
repair_timing -setup -setup_margin 0 -skip_pin_swap -skip_buffer_removal
unset_dont_use [get_lib_cells */HB*xp67*]
hold_inputs_early
if {[catch {repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent 20} message]} {
  puts "flow: hold repair stopped: $message"
}
set_dont_use [get_lib_cells */HB*xp67*]
hold_inputs_as_constrained
repair_timing -setup -setup_margin 0 -skip_pin_swap -skip_buffer_removal
detailed_placement
check_placement -verbose
save_stage

# Report the worst of both corners
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -violators

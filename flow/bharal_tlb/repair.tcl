# Timing repair after the clock tree

source $::env(PROJECT_ROOT)/flow/common/procs.tcl
open_stage both 1

source $::env(PROJECT_ROOT)/flow/bharal_tlb/input_hold.tcl

# Repair slew and setup, then hold at both corners, then setup again on legal places
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -skip_pin_swap
# Repair hold with the kit's delay cells, which the platform's dont-use list bars. Plain buffers
# ran out of the allowance on the f1a2220 top (RSZ-0060 at 4,920 buffers, 2,643 endpoints). The
# misses that remain stand for sign-off to list.
unset_dont_use [get_lib_cells */HB*xp67*]
hold_inputs_early
if {[catch {repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent 20} message]} {
  puts "flow: hold repair stopped: $message"
}
set_dont_use [get_lib_cells */HB*xp67*]
hold_inputs_as_constrained
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -skip_pin_swap
detailed_placement
check_placement -verbose
save_stage

# Report the worst of both corners
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -violators
report_clock_skew -setup -corner slow
report_clock_skew -hold -corner fast

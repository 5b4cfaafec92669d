# Translation slice constraints (ps, fF)

# Pick the mode, func unless sign-off names one
set sdc_mode func
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set sdc_mode $::env(SIGNOFF_MODE)
}
if {$sdc_mode ni {func bist shift capture flow}} {
  error "tlb_slice.sdc: unknown mode '$sdc_mode', expected func, bist, shift, capture or flow"
}
set scan_mode [expr {$sdc_mode in {shift capture}}]

# Core clock
if {$scan_mode} {
  set clock_period 10000
} else {
  set clock_period 943
}
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# Test controls
# The flow's own mode, flow, leaves every test control free at the functional
# clock, so that layout repairs the paths of all modes at once (scan shift hold
# in particular) and the timing views keep the scan arcs.
if {$sdc_mode ne "flow"} {

  # test_mode is static and high only in shift and capture.
  set_case_analysis $scan_mode [get_ports test_mode]

  # scan_en is static and high only while the chains shift.
  set_case_analysis [expr {$sdc_mode eq "shift"}] [get_ports scan_en]

  # bist_mode is low outside BIST. In bist mode it is left free, because it is a
  # synchronized clk input that rises and falls with the clock running.
  if {$sdc_mode ne "bist"} {
    set_case_analysis 0 [get_ports bist_mode]
  }
}

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The fakeram macros have only a typical view, so they take twice the derate.
set macro_cells [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64}]
set_timing_derate -early -cell_delay 0.90 $macro_cells
set_timing_derate -late -cell_delay 1.10 $macro_cells

# Port groups
set footprint_inputs [get_ports {fp_valid fp_data*}]
set west_outputs [get_ports {fp_ready res_valid res_data*}]
set reset_input [get_ports rst_n]
set south_inputs [get_ports {mreq_credit bc_valid bc_op* bc_id* bc_vol* bc_seq bc_data* bist_mode bist_start scan_in*}]
set south_outputs [get_ports {mreq_valid mreq_addr* mreq_id* bc_done bist_done bist_fail* scan_out*}]
set data_inputs [concat $footprint_inputs $reset_input $south_inputs]
set data_outputs [concat $west_outputs $south_outputs]

# Drivers and loads, every port on a top buffer
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

if {$scan_mode} {
  set_input_delay {*}$outside -max [expr {0.5 * $clock_period}] $data_inputs
  set_output_delay {*}$outside -max [expr {0.5 * $clock_period}] $data_outputs
} else {
  set_input_delay {*}$outside -max 480 $footprint_inputs
  set_input_delay {*}$outside -max 400 $reset_input
  set_input_delay {*}$outside -max 500 $south_inputs
  set_output_delay {*}$outside -max 525 $west_outputs
  set_output_delay {*}$outside -max 500 $south_outputs
}
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -min 0 $data_outputs

# The flow's mode times the test controls like the other south inputs. The
# top's jtag mode bounds the test control register's paths to them by one
# period, so the slice's own scan enable tree must fit in its share.
if {$sdc_mode eq "flow"} {
  set test_inputs [get_ports {test_mode scan_en}]
  set_input_delay {*}$outside -max 500 $test_inputs
  set_input_delay {*}$outside -min 0 $test_inputs
}

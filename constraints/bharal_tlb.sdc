# Unit top constraints (ps, fF)

# Pick the mode, func unless sign-off names one
set sdc_mode func
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set sdc_mode $::env(SIGNOFF_MODE)
}
if {$sdc_mode ni {func bist shift capture jtag}} {
  error "bharal_tlb.sdc: unknown mode '$sdc_mode', expected func, bist, shift, capture or jtag"
}
set scan_mode [expr {$sdc_mode in {shift capture}}]

# Core clock and control clock
# ctl_clk is clk divided by two outside the unit, rising edges aligned at the
# pins. In scan modes the tester drives both pins with one 10 ns clock.
if {$scan_mode} {
  set core_period 10000
  set control_divisor 1
} else {
  set core_period 943
  set control_divisor 2
}
create_clock -name clk -period $core_period [get_ports clk]
create_generated_clock -name ctl_clk -source [get_ports clk] -divide_by $control_divisor [get_ports ctl_clk]

# JTAG clock
set jtag_period 40000
create_clock -name tck -period $jtag_period [get_ports tck]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test controls
# Find the TAP's test_mode and scan_en flops among the registers. Synthesis
# names each after the TAP output that it drives. The value at a QN pin is the
# inverse of the bit, so it is flipped there.
set registers [all_registers -cells]
set control_registers {}
set control_outputs {}
set control_inverted {}
foreach control {test_mode scan_en} {
  set found {}
  foreach cell [get_cells -hierarchical *${control}*] {
    if {[lsearch -exact $registers $cell] >= 0} {
      lappend found $cell
    }
  }
  if {[llength $found] != 1} {
    error "bharal_tlb.sdc: expected one register for $control, found [llength $found]"
  }
  set output [get_pins -of_objects $found -filter "direction == output"]
  lappend control_registers $found
  lappend control_outputs $output
  lappend control_inverted [string match *QN [get_full_name $output]]
}

# Mode values, test_mode then scan_en
if {$sdc_mode ne "jtag"} {
  set control_values [dict get {func {0 0} shift {1 1} capture {1 0} bist {0 0}} $sdc_mode]
  set expected_test_mode $scan_mode
  set expected_scan_en [expr {$sdc_mode eq "shift"}]
  foreach value $control_values output $control_outputs inverted $control_inverted {

    # Scan modes are entered and left only while clk and ctl_clk are stopped,
    # and a change between 00 and 11 in TEST_CTRL loads 0 into both flops again,
    # so each mode holds them at its value. jtag mode leaves them free.
    set_case_analysis [expr {$value ^ $inverted}] $output
  }

  # Check the drivers of the slices' test pins, which catches a wrong polarity
  foreach {port expected} [list test_mode $expected_test_mode scan_en $expected_scan_en] {
    set pins [get_pins -hierarchical */$port]
    if {![llength $pins]} {
      error "bharal_tlb.sdc: no slice pin $port to check the test controls against"
    }
    foreach net [get_nets -of_objects $pins] {
      foreach driver [sta::net_driver_pins $net] {
        set value [sta::pin_sim_logic_value $driver]
        if {$value ne $expected} {
          error "bharal_tlb.sdc: [get_full_name $driver] drives $port with '$value' in $sdc_mode mode, expected $expected"
        }
      }
    }
  }
}

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# Port groups
set footprint_inputs [get_ports {fp_valid* fp_data*}]
set result_outputs [get_ports {fp_ready* res_valid* res_data*}]
set l2_inputs [get_ports {l2_req_ready l2_rsp_valid l2_rsp_id* l2_rsp_data*}]
set l2_outputs [get_ports {l2_req_valid l2_req_addr* l2_req_id*}]
set axil_inputs [get_ports {axil_awvalid axil_awaddr* axil_wvalid axil_wdata* axil_wstrb* axil_bready axil_arvalid axil_araddr* axil_rready}]
set axil_outputs [get_ports {axil_awready axil_wready axil_bvalid axil_bresp* axil_arready axil_rvalid axil_rdata* axil_rresp*}]
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set jtag_inputs [get_ports {tms tdi}]
set jtag_outputs [get_ports tdo]
set reset_inputs [get_ports {rst_n axil_aresetn trst_n}]
set core_inputs [concat $footprint_inputs $l2_inputs $scan_inputs]
set core_outputs [concat $result_outputs $l2_outputs $scan_outputs]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set control_outside [at_mean_arrival ctl_clk]
set jtag_outside [at_mean_arrival tck]

if {$scan_mode} {
  set_input_delay {*}$core_outside -max [expr {0.4 * $core_period}] $core_inputs
  set_output_delay {*}$core_outside -max [expr {0.4 * $core_period}] $core_outputs
  set_input_delay {*}$control_outside -max [expr {0.4 * $core_period}] $axil_inputs
  set_output_delay {*}$control_outside -max [expr {0.4 * $core_period}] $axil_outputs
} else {
  set_input_delay {*}$core_outside -max 380 $footprint_inputs
  set_output_delay {*}$core_outside -max 425 $result_outputs
  set_input_delay {*}$core_outside -max 510 $l2_inputs
  set_output_delay {*}$core_outside -max 510 $l2_outputs
  set_input_delay {*}$core_outside -max [expr {0.4 * $core_period}] $scan_inputs
  set_output_delay {*}$core_outside -max [expr {0.4 * $core_period}] $scan_outputs
  set_input_delay {*}$control_outside -max 940 $axil_inputs
  set_output_delay {*}$control_outside -max 940 $axil_outputs
}
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -min 0 $core_outputs
set_input_delay {*}$control_outside -min 0 $axil_inputs
set_output_delay {*}$control_outside -min 0 $axil_outputs

# tdo leaves on the falling edge of tck and is sampled on the rising one
set_input_delay {*}$jtag_outside -max [expr {0.4 * $jtag_period}] $jtag_inputs
set_output_delay {*}$jtag_outside -max [expr {0.4 * $jtag_period}] $jtag_outputs
set_input_delay {*}$jtag_outside -min 0 $jtag_inputs
set_output_delay {*}$jtag_outside -min 0 $jtag_outputs

# Crossings and asynchronous inputs
# Each is bounded to one core period from the launching register or pin, with
# clock latency left out, and has no hold check.
set crossing_bound 943

# rst_n, axil_aresetn and trst_n are asynchronous resets. rst_n and
# axil_aresetn pass reset synchronizers, and trst_n clears the TAP directly,
# as IEEE 1149.1 allows, so only the wires to those registers are bounded.
set_max_delay $crossing_bound -ignore_clock_latency -from $reset_inputs

# The asynchronous resets have no hold relation to any clock.
set_false_path -hold -from $reset_inputs

# axil_aresetn also gates the control port's outputs, so that they fall with it.
# When it rises the registers behind the gates are already clear and the outputs
# stay low, so the path carries no timed change. The unit bench checks every
# output at each ctl_clk edge of the reset and after it.
set_false_path -from [get_ports axil_aresetn] -to $axil_outputs

# test_mode and scan_en are static in every mode but jtag, where they can
# change with clk running. They reach the clk and ctl_clk registers as static
# controls.
set_max_delay $crossing_bound -ignore_clock_latency -from $control_registers -to [get_clocks {clk ctl_clk}]

# test_mode and scan_en have no hold relation to clk or ctl_clk.
set_false_path -hold -from $control_registers -to [get_clocks {clk ctl_clk}]

# tck is asynchronous to clk. The BIST start toggle crosses into clk through a
# synchronizer.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]

# The BIST done flag crosses from clk into tck through a synchronizer, and the
# fail flags are captured only once the synchronized done is high.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]

# The start toggle has no hold relation to clk.
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]

# The BIST done and fail flags have no hold relation to tck.
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]

# Placement reports

source $::env(PROJECT_ROOT)/flow/common/procs.tcl
open_stage

set out $::env(BUILD_DIR)/report
file mkdir $out
estimate_parasitics -placement

proc write_report {file commands} {
  close [open $file w]
  foreach command $commands {
    tee -file $file -append -quiet $command
  }
}

# Time at the slow corner
write_report $out/timing.rpt {
  {report_worst_slack -max}
  {report_worst_slack -min}
  {report_tns}
  {report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1}
  {report_checks -path_delay min -group_path_count 3 -digits 1}
  {report_check_types -max_slew -max_capacitance -max_fanout -violators}
}
puts [format "flow: setup wns %s ps, tns %s ps, hold wns %s ps" \
  [sta::format_time [sta::worst_slack_cmd max] 1] \
  [sta::format_time [sta::total_negative_slack_cmd max] 1] \
  [sta::format_time [sta::worst_slack_cmd min] 1]]

# Measure area
write_report $out/utilization.rpt {
  {report_design_area}
  {report_cell_usage -verbose}
}
set used [utilization]
puts [format "flow: utilization %.1f%% (cells %.1f um2, macros %.1f um2, core %.1f um2)" \
  [dict get $used percent] [dict get $used cells] [dict get $used macros] [dict get $used core]]

# Estimate congestion by global routing, without keeping the routes
set route [list global_route -allow_congestion -verbose \
  -congestion_iterations $::env(CONGESTION_ITERATIONS) \
  -congestion_report_file $out/congestion_markers.rpt]
write_report $out/congestion.rpt [list $route]
set congestion [open $out/congestion.rpt]
set total ""
foreach line [split [read $congestion] "\n"] {
  if {[regexp {^Total\s} $line]} {
    set total $line
  }
}
close $congestion
if {$total == ""} {
  error "the global route gave no congestion total"
}
puts "flow: congestion $total"

# Draw the placed layout
save_image -width 1200 -display_option {{Layers/*} false} $out/placement.png

puts "flow: reports in $out"

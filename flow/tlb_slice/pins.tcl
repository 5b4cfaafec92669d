# Slice pin placement

source $::env(PROJECT_ROOT)/flow/common/procs.tcl
open_stage

set block [ord::get_db_block]
set die [$block getDieArea]
set width [um [$die dx]]
set height [um [$die dy]]
set middle [expr {$width / 2.0}]

# Pin the clock and reset in the middle of the south edge
set x $middle
foreach name {clk rst_n} {
  place_pin -pin_name $name -layer $::env(IO_PLACER_V) -location [list $x 0] -pin_size {0.024 0.2} \
    -force_to_die_boundary
  set x [expr {$x + 2.016}]
}

# Keep footprints west and results east, in bit order
proc ordered_ports {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_name $port]
  }
  return [lsort -dictionary $names]
}
set_io_pin_constraint -region left:* -group -order -pin_names [ordered_ports fp_*]
set_io_pin_constraint -region right:* -group -order -pin_names [ordered_ports res_*]

# Spread the rest along the south edge: test and BIST west, misses west of the middle,
# broadcast across the banks
set bank_left [um [[[lindex [macros_of fakeram_256x64] 0] getBBox] xMin]]
set test_ports [concat [ordered_ports test_mode] [ordered_ports scan_*] [ordered_ports bist_*]]
set_io_pin_constraint -region [format "bottom:1-%.1f" [expr {$bank_left - 1}]] -pin_names $test_ports
set_io_pin_constraint -region [format "bottom:%.1f-%.1f" $bank_left [expr {$middle - 4}]] \
  -group -order -pin_names [ordered_ports mreq_*]
set_io_pin_constraint -region [format "bottom:%.1f-%.1f" [expr {$middle + 4}] [expr {$width - 1}]] \
  -group -order -pin_names [ordered_ports bc_*]

place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) -min_distance 2 \
  -min_distance_in_tracks

save_stage

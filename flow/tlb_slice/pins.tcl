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
# broadcast across the banks. The miss and broadcast buses are set evenly across their spans, in
# bit order. Packed as a group at the least spacing (2 tracks), the 271 broadcast pins took 25 um,
# and the top, which must bring about 500 of its nets over one slice on M7 to reach them and the
# next stage, stood at 107,034 detailed-route markers after the first pass, most of them V6 cuts
# and M6 and M7 shorts above the pins.
set bank_left [um [[[lindex [macros_of fakeram_256x64] 0] getBBox] xMin]]
set test_ports [concat [ordered_ports test_mode] [ordered_ports scan_*] [ordered_ports bist_*]]
set_io_pin_constraint -region [format "bottom:1-%.1f" [expr {$bank_left - 1}]] -pin_names $test_ports

set m5 [[ord::get_db_tech] findLayer $::env(IO_PLACER_V)]
set grid [$block findTrackGrid $m5]
lassign [$grid getGridPatternX 0] track_origin track_count track_step
proc spread_pins {names from to} {
  upvar track_origin origin track_step step
  set count [llength $names]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set pitch [expr {($to - $from) / double($count)}]
  if {$pitch * $dbu < 2 * $step} {
    error "[llength $names] pins do not fit between $from and $to um"
  }
  set index 0
  foreach name $names {
    set x [expr {round(($from + ($index + 0.5) * $pitch) * $dbu)}]
    set x [expr {$origin + round(double($x - $origin) / $step) * $step}]
    place_pin -pin_name $name -layer $::env(IO_PLACER_V) -location [list [expr {double($x) / $dbu}] 0] \
      -pin_size {0.024 0.2} -force_to_die_boundary
    incr index
  }
  puts [format "flow: %d pins from %.1f to %.1f um, %.2f um apart" $count $from $to $pitch]
}
spread_pins [ordered_ports mreq_*] $bank_left [expr {$middle - 4}]
spread_pins [ordered_ports bc_*] [expr {$middle + 4}] [expr {$width - 1}]

place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) -min_distance 2 \
  -min_distance_in_tracks

save_stage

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

proc ordered_ports {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_name $port]
  }
  return [lsort -dictionary $names]
}

# Spread the rest along the south edge: test and BIST west, misses west of the middle,
# broadcast across the banks. The miss and broadcast buses are set evenly across their spans, in
# bit order. Packed as a group at the least spacing (2 tracks), the 271 broadcast pins took 25 um,
# and the top, which must bring about 500 of its nets over one slice on M7 to reach them and the
# next stage, stood at 107,034 detailed-route markers after the first pass, most of them V6 cuts
# and M6 and M7 shorts above the pins.
set bank_left [um [[[lindex [macros_of fakeram_256x64] 0] getBBox] xMin]]
set test_ports [concat [ordered_ports test_mode] [ordered_ports scan_*] [ordered_ports bist_*]]
set_io_pin_constraint -region [format "bottom:1-%.1f" [expr {$bank_left - 1}]] -pin_names $test_ports

# Pins set evenly across a span of an edge, in bit order, each on a track of its layer
proc spread_pins {names edge from to} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set layer_name [expr {$edge eq "bottom" ? $::env(IO_PLACER_V) : $::env(IO_PLACER_H)}]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  if {$edge eq "bottom"} {
    lassign [$grid getGridPatternX 0] origin - step
  } else {
    lassign [$grid getGridPatternY 0] origin - step
  }
  set count [llength $names]
  set pitch [expr {($to - $from) / double($count)}]
  if {$pitch * $dbu < 2 * $step} {
    error "[llength $names] pins do not fit between $from and $to um"
  }
  set index 0
  foreach name $names {
    set at [expr {round(($from + ($index + 0.5) * $pitch) * $dbu)}]
    set at [expr {double($origin + round(double($at - $origin) / $step) * $step) / $dbu}]
    switch $edge {
      bottom { set location [list $at 0]; set size {0.024 0.2} }
      left   { set location [list 0 $at]; set size {0.2 0.024} }
      right  { set location [list [expr {double([$die xMax]) / $dbu}] $at]; set size {0.2 0.024} }
    }
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size \
      -force_to_die_boundary
    incr index
  }
  puts [format "flow: %d pins on the %s edge from %.1f to %.1f um, %.2f um apart" $count $edge \
    $from $to $pitch]
}
spread_pins [ordered_ports mreq_*] bottom $bank_left [expr {$middle - 4}]
spread_pins [ordered_ports bc_*] bottom [expr {$middle + 4}] [expr {$width - 1}]

# Footprints west and results east, likewise across the whole height. Packed as groups at the
# least spacing, the 213 result pins took 10 um of the edge and the 66 footprint pins 6 um, and the
# top's port buffers in its 5 um strips spread up to 16 um away from them (265 of 2,232 ports on
# the placed top of cd61f39), so that global routing sent some of those nets round the column.
spread_pins [ordered_ports fp_*] left 1.0 [expr {$height - 1.0}]
spread_pins [ordered_ports res_*] right 1.0 [expr {$height - 1.0}]

place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) -min_distance 2 \
  -min_distance_in_tracks

save_stage

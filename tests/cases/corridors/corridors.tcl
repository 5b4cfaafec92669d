# Corridor boxes below M7 (flow/bharal_tlb/detours.tcl) on a slice of the top's shape, without a
# database: pins are stand-in objects that answer xMin, yMin, xMax and yMax. Exits 1 on any miss.
# Case 1: a corridor over a slice's east edge keeps the strip beside the slice within its rows
# (the driver of net6849 on top-route-18 stood there). Case 2: a pin inside a slice's box meets
# no box and must stop the flow with an error.

namespace eval ord {proc get_db_block {} {return stand_in_block}}
proc stand_in_block {method} {return 1000}
source [file join [file dirname [info script]] ../../../flow/bharal_tlb/detours.tcl]

proc pin {name x0 y0 x1 y1} {
  proc $name {method} "return \[dict get {xMin $x0 yMin $y0 xMax $x1 yMax $y1} \$method\]"
  return $name
}
proc stand_in_net {method} {return stand_in_net}

set failed 0
proc expect {what got want} {
  if {$got ne $want} {
    puts "FAIL $what: got {$got}, want {$want}"
    incr ::failed
  } else {
    puts "PASS $what"
  }
}

# A slice at 0..255 x 30..115 um, shrunk by a 1 um halo at its north and south edges
set holes {{0 31000 255000 114000}}
set corridor {250000 20000 265000 130000}
expect "corridor less the slice" [box_minus $corridor $holes] \
  {{250000 20000 265000 31000} {250000 114000 265000 130000} {255000 31000 265000 114000}}
set driver [pin driver 261000 52000 261500 52200]
set north_pin [pin north_pin 257000 115000 257200 115100]
expect "pins beside and above the slice" \
  [corridor_boxes stand_in_net [list $driver $north_pin] $corridor $holes] [box_minus $corridor $holes]
set inside [pin inside 100000 60000 100200 60200]
if {[catch {corridor_boxes stand_in_net [list $driver $inside] {90000 20000 265000 130000} $holes} message]} {
  expect "pin inside the slice stops the flow" [string match "*meets no corridor box below M7" $message] 1
} else {
  expect "pin inside the slice stops the flow" "no error" "an error"
}
if {$failed} {
  puts "corridors: $failed failed"
  exit 1
}
puts "corridors: all passed"

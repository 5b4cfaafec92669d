# The signal nets in a detailed-route report's markers, and a route that takes their wires
# between rounds
#
# Over a slice an M7 wire can neither change layer (the slice's obstructions cover M1 to M6) nor
# jog (M7 routes one way, on grid), and the detailed router's workers are a few gcells wide: a
# wire that track assignment puts on a taken track there keeps it in every later pass and round.
# top-route-12's droute stage ended so with u_arbiter/net10035 and a clock net on one M7 track
# over u_slice3 through three rounds, and its eco stage's first round with two new nets on one
# track there. Between rounds, the signal nets in the markers lose their wires and keep their
# guides, and the next round routes them again with the rest in place.

# The signal nets named in a report's markers; a missing report or an unknown net is an error
proc marker_nets {block report} {
  if {![file exists $report]} {
    error "no detailed-route report $report"
  }
  set by_name [dict create]
  foreach net [$block getNets] {
    dict set by_name [string map {\\ {}} [$net getName]] $net
  }
  set handle [open $report]
  set text [read $handle]
  close $handle
  set nets [dict create]
  foreach line [split $text "\n"] {
    if {![regexp {^\s*srcs:} $line]} {
      continue
    }
    foreach source [lrange [regexp -all -inline {\S+} $line] 1 end] {
      if {![regexp {^net:(.+)$} $source -> name]} {
        continue
      }
      set name [string map {\\ {}} $name]
      if {![dict exists $by_name $name]} {
        error "a marker names net $name, which is not found"
      }
      set net [dict get $by_name $name]
      if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial]} {
        dict set nets $name $net
      }
    }
  }
  return [dict values $nets]
}

# Take the wires of the signal nets in a report's markers; returns their count
proc drop_marker_wires {block report} {
  set count 0
  foreach net [marker_nets $block $report] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}

# Detailed route in rounds of one eco_detailed_route round each (eco_route.tcl); while markers
# remain, at most rounds more times, their nets lose their wires and the router runs again.
# Returns the markers left.
proc route_clean {block stage report rounds} {
  set ::eco_route_rounds 0
  for {set round 0} {1} {incr round} {
    set markers [eco_detailed_route $block $stage $report]
    if {$markers == 0 || $round >= $rounds} {
      return $markers
    }
    set dropped [drop_marker_wires $block $report]
    puts "flow: $dropped nets in the $markers markers lose their wires, routing again"
    if {$dropped == 0} {
      return $markers
    }
  }
}

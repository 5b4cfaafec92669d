# Local routing of the top's late stages (hold_trim, hold_fix) on a routed database
#
# Both stages change a few cells of a routed layout and route the changed nets again. Two faults
# of the detailed router shape these procedures:
# - DRT-1231 (a pin without an access point) on a pin beside a changed cell, whose own net was
#   not touched: the first ECO on top-route-6 stopped so on u_broadcast/response_data_q[110]/SI,
#   and the hold_trim stage of top-route-10 on u_broadcast/delay_q[3][42] D. The signal nets of
#   the cells beside each change therefore lose their wires ahead of the route.
# - A route that restarts after DRT-1231 begins its passes again over the whole die: on
#   top-route-10 it held at 298 markers from its fourth pass to its last, where routes that ran
#   through without the error (the trim of 6d112b8: 323, 296, 296, 0) ended clean. Markers left
#   after a route send the router round again, at most eco_route_rounds times.
# - One pass of the top's first detailed route (top-route-11, the fifth, with 61 markers left)
#   held one worker on one thread for over 45 minutes while the process grew from 12 to 34 GB;
#   the same route's first four passes took 42 minutes in all. Each round therefore runs at most
#   eco_route_passes passes (and never more than the level's DROUTE_END_ITER allows), and the
#   next round starts from the wires so far with the router's first pass again.

set eco_route_rounds 2
set eco_route_passes 4

# Destroy the wires of the signal nets of every cell within reach of one of the boxes (database
# units: xMin yMin xMax yMax), except the cells named in skip. Returns the count of nets.
proc eco_destroy_near {block boxes skip} {
  set dbu [$block getDbUnitsPerMicron]
  set reach_x [expr {round(0.5 * $dbu)}]
  set reach_y [expr {round(0.3 * $dbu)}]
  set cell_um [expr {10 * $dbu}]
  set grid [dict create]
  foreach b $boxes {
    lassign $b x0 y0 x1 y1
    set b [list [expr {$x0 - $reach_x}] [expr {$y0 - $reach_y}] [expr {$x1 + $reach_x}] [expr {$y1 + $reach_y}]]
    lassign $b x0 y0 x1 y1
    for {set gx [expr {$x0 / $cell_um}]} {$gx <= $x1 / $cell_um} {incr gx} {
      for {set gy [expr {$y0 / $cell_um}]} {$gy <= $y1 / $cell_um} {incr gy} {
        dict lappend grid "$gx,$gy" $b
      }
    }
  }
  set near 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [dict exists $skip [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set key "[expr {[$box xMin] / $cell_um}],[expr {[$box yMin] / $cell_um}]"
    if {![dict exists $grid $key]} {
      continue
    }
    set hit 0
    foreach b [dict get $grid $key] {
      lassign $b x0 y0 x1 y1
      if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
        set hit 1
        break
      }
    }
    if {!$hit} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
      }
      odb::dbWire_destroy [$net getWire]
      incr near
    }
  }
  return $near
}

# Count the markers of a detailed-route report; a missing report is an error
proc eco_markers {report} {
  if {![file exists $report]} {
    error "the detailed router wrote no report $report"
  }
  set handle [open $report]
  set count [regexp -all -line {^violation type:} [read $handle]]
  close $handle
  return $count
}

# Detailed route, in rounds of at most eco_route_passes passes. On DRT-1231 the pin's net loses
# its wires and the router runs again; markers left after a round send it round again
# (eco_route_rounds more rounds). Returns the markers left.
proc eco_detailed_route {block stage report} {
  set by_name [dict create]
  foreach inst [$block getInsts] {
    dict set by_name [string map {\\ {}} [$inst getName]] $inst
  }
  set round 0
  set attempt 0
  while {1} {
    # The router's last pass is numbered: -droute_end_iter N runs N + 1 passes
    set last_pass [expr {min($::eco_route_passes - 1, $::env(DROUTE_END_ITER))}]
    if {[catch {detailed_route -output_drc $report -droute_end_iter $last_pass -verbose 1} message]} {
      incr attempt
      # The message may carry only the code: the pin is then read from the stage's log
      set text $message
      foreach log [list [file join [expr {[info exists ::env(LOG_DIR)] ? $::env(LOG_DIR) : "."}] $stage.log] \
          $::env(BUILD_DIR)/logs/$stage.log] {
        if {[file exists $log]} {
          set handle [open $log]
          append text "\n" [read $handle]
          close $handle
        }
      }
      set found [regexp -all -inline {Pin (\S+) does not have access point} $text]
      if {$attempt >= 5 || [llength $found] == 0} {
        error $message
      }
      # The log gives the name with its escapes; the table holds the names without them
      set pin_name [string map {\\ {}} [lindex $found end]]
      set slash [string last / $pin_name]
      set inst_name [string range $pin_name 0 [expr {$slash - 1}]]
      if {![dict exists $by_name $inst_name]} {
        error "DRT-1231 on $pin_name, whose cell is not found: $message"
      }
      set inst [dict get $by_name $inst_name]
      set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
      puts "flow: DRT-1231 on $pin_name; net [$net getName] loses its wires, routing again"
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      continue
    }
    set markers [eco_markers $report]
    puts "flow: detailed route round [expr {$round + 1}]: $markers markers"
    if {$markers == 0 || $round >= $::eco_route_rounds} {
      return $markers
    }
    incr round
  }
}

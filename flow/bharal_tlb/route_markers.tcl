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
#
# Wires alone were not enough: top-route-12's eco stage ended its second round with the same 12
# markers, since the global router had given two nets one gcell column over u_slice3 (net12301
# and net12302, shorted on one track over the whole slice) and their own guides put them back on
# it. A marker net on the top layer over a slice therefore also moves its run on that layer to a
# gcell column of its own (reguide_marker_nets).

source [file join [file dirname [info script]] detours.tcl]

# After an incremental global route (eco, hold_trim, hold_fix): the stock router sends new nets
# that cross a slice round the column on M2 and M3, as it did in top-trial-5 and as the groute
# and reroute stages prevent with corridors (detours.tcl). On top-route-14 the eco stage's route
# took u_arbiter/net16035 (a new hold cell's output to u_arbiter/_1481_, over u_slice2) to 328 um
# on M1 to M3 for a pin box 1.3 x 88 um, and u_arbiter/net10026 from 88.6 um over u_slice1 on M7
# to 337.5 um; hold_trim's took slice_mreq_addr[127], [128] and [132] (u_slice3 to
# u_return_stage1) from about 103 um to 293 to 309 um. Sign-off then read setup -175.1 ps at SS
# (l2_req_ready through u_arbiter/net10026) and 1.06 ns of slew on u_arbiter/_1481_/A. Each such
# net gets a corridor over its pins as in the reroute stage, and none may be left.
proc straighten_incremental_detours {} {
  guide_detours $::env(GRT_DETOUR_LIMIT_UM) 20
  set count [straighten_detours $::env(GRT_DETOUR_LIMIT_UM) $::env(GRT_CORRIDOR_UM)]
  set left [guide_detours $::env(GRT_DETOUR_LIMIT_UM) 5]
  if {$left > 0} {
    error "$left nets still leave their pins' box by more than $::env(GRT_DETOUR_LIMIT_UM) um"
  }
  return $count
}

# Tracks that a marker net's new column keeps free beyond the nets that the guides put there: a
# gcell column (0.57 um) holds 8 or 9 M7 tracks
set ::reguide_spare_tracks 3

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

# A report's markers, as {type names layer x0 y0 x1 y1} in database units; names are the nets'
# names without escapes. A line that is not understood is an error.
proc report_markers {block report} {
  if {![file exists $report]} {
    error "no detailed-route report $report"
  }
  set dbu [$block getDbUnitsPerMicron]
  set handle [open $report]
  set text [read $handle]
  close $handle
  set markers {}
  set type ""
  set names {}
  foreach line [split $text "\n"] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {[regexp {^violation type:\s*(.*)$} $line -> type]} {
      set names {}
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      set names {}
      foreach source [regexp -all -inline {\S+} $sources] {
        if {[regexp {^net:(.+)$} $source -> name]} {
          lappend names [string map {\\ {}} $name]
        }
      }
    } elseif {[regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
                 $line -> x0 y0 x1 y1 layer]} {
      if {$type eq ""} {
        error "a marker's box without its type in $report: $line"
      }
      lappend markers [list $type $names $layer {*}[lmap v [list $x0 $y0 $x1 $y1] {expr {round($v * $dbu)}}]]
      set type ""
    } else {
      error "a line of $report is not understood: $line"
    }
  }
  return $markers
}

# A clock net: a clock type, a non-default rule (the tree's), or a clock pin among its loads
proc is_clock_net {net} {
  if {[$net getSigType] eq "CLOCK" || [$net getNonDefaultRule] ne "NULL"} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Each signal net (clock nets stay) in a marker on the top routing layer over a slice moves its
# run on that layer, over the marker, to the nearest gcell column clear of the straps' columns
# whose free tracks exceed the nets that the guides put there over the run by at least
# reguide_spare_tracks. Guides on the layer below join the new column to the old one in the run's
# end rows and wherever the net meets the old column on that layer. A run that ends inside a slice
# (at a slice pin) cannot move, since M6 is the slice's there. Returns the count of runs moved.
proc reguide_marker_nets {block report} {
  set tech [ord::get_db_tech]
  set top [$tech findLayer $::env(MAX_ROUTING_LAYER)]
  set below [$tech findLayer M[expr {[string range [$top getName] 1 end] - 1}]]
  if {$top eq "NULL" || $below eq "NULL" || [$top getDirection] ne "VERTICAL"} {
    error "the top routing layer $::env(MAX_ROUTING_LAYER) is not a vertical layer above another"
  }
  set spare $::reguide_spare_tracks
  set dbu [$block getDbUnitsPerMicron]
  set edge [expr {round($::env(MACRO_HALO) * $dbu)}]
  set slices {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend slices [list [$box xMin] [expr {[$box yMin] + $edge}] [$box xMax] [expr {[$box yMax] - $edge}]]
    }
  }
  set by_name [dict create]
  foreach net [$block getNets] {
    dict set by_name [string map {\\ {}} [$net getName]] $net
  }
  # The run of each marker net to move, as net -> {column x0 x1, run y0 y1}
  set runs [dict create]
  foreach marker [report_markers $block $report] {
    lassign $marker type names layer mx0 my0 mx1 my1
    if {$layer ne [$top getName]} {
      continue
    }
    set over 0
    foreach slice $slices {
      lassign $slice sx0 sy0 sx1 sy1
      if {$mx0 < $sx1 && $mx1 > $sx0 && $my0 < $sy1 && $my1 > $sy0} {
        set over 1
      }
    }
    if {!$over} {
      continue
    }
    foreach name $names {
      if {![dict exists $by_name $name]} {
        error "a marker names net $name, which is not found"
      }
      set net [dict get $by_name $name]
      if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [is_clock_net $net]} {
        continue
      }
      # The net's top-layer guide over the marker's centre line, and the guides above and below
      # it in the same column
      set mx [expr {($mx0 + $mx1) / 2}]
      set column {}
      foreach guide [$net getGuides] {
        set box [$guide getBox]
        if {[$guide getLayer] eq $top && [$guide getViaLayer] eq $top &&
            [$box xMin] <= $mx && [$box xMax] >= $mx && [$box yMin] < $my1 && [$box yMax] > $my0} {
          set column [list [$box xMin] [$box xMax]]
          break
        }
      }
      if {$column eq ""} {
        puts "flow: marker net $name has no $::env(MAX_ROUTING_LAYER) guide over its marker"
        continue
      }
      lassign $column cx0 cx1
      set spans {}
      foreach guide [$net getGuides] {
        set box [$guide getBox]
        if {[$guide getLayer] eq $top && [$guide getViaLayer] eq $top && [$box xMin] == $cx0 && [$box xMax] == $cx1} {
          lappend spans [list [$box yMin] [$box yMax]]
        }
      }
      set ry0 $my0
      set ry1 $my1
      # Guides that touch the run join it, until none is left
      set grown 1
      while {$grown} {
        set grown 0
        foreach span $spans {
          lassign $span a b
          if {$a <= $ry1 && $b >= $ry0 && ($a < $ry0 || $b > $ry1)} {
            set ry0 [expr {min($ry0, $a)}]
            set ry1 [expr {max($ry1, $b)}]
            set grown 1
          }
        }
      }
      dict set runs $name [list $net $cx0 $cx1 $ry0 $ry1]
    }
  }
  if {[dict size $runs] == 0} {
    return 0
  }

  # Nets on each top-layer column, and free tracks per column
  set gcells [[$block getGCellGrid] getGridX]
  set columns [strap_columns $top]
  set tracks [[$block findTrackGrid $top] getGridX]
  set guides_by_column [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach guide [$net getGuides] {
      if {[$guide getLayer] eq $top && [$guide getViaLayer] eq $top} {
        set box [$guide getBox]
        dict lappend guides_by_column [$box xMin] [list $net [$box yMin] [$box yMax]]
      }
    }
  }
  set moved 0
  dict for {name run} $runs {
    lassign $run net cx0 cx1 ry0 ry1
    set ends_free 1
    foreach y [list $ry0 $ry1] {
      foreach slice $slices {
        lassign $slice sx0 sy0 sx1 sy1
        if {$cx0 < $sx1 && $cx1 > $sx0 && $y > $sy0 && $y < $sy1} {
          set ends_free 0
        }
      }
    }
    if {!$ends_free} {
      puts "flow: marker net $name ends its run inside a slice; it keeps its column"
      continue
    }
    set chosen {}
    set candidates {}
    foreach left [lrange $gcells 0 end-1] right [lrange $gcells 1 end] {
      if {$left != $cx0} {
        lappend candidates [list [expr {abs($left - $cx0)}] $left $right]
      }
    }
    foreach candidate [lsort -integer -index 0 [lsort -integer -index 1 $candidates]] {
      lassign $candidate distance left right
      set free 0
      foreach x $tracks {
        if {$x < $left || $x >= $right} {
          continue
        }
        set clear 1
        foreach {a b} $columns {
          if {$x > $a && $x < $b} {
            set clear 0
            break
          }
        }
        incr free $clear
      }
      set users [dict create]
      if {[dict exists $guides_by_column $left]} {
        foreach item [dict get $guides_by_column $left] {
          lassign $item other y0 y1
          if {$y0 < $ry1 && $y1 > $ry0} {
            dict set users [$other getId] 1
          }
        }
      }
      if {$free - [dict size $users] >= $spare + 1} {
        set chosen [list $left $right]
        break
      }
    }
    if {$chosen eq ""} {
      error "no gcell column with $spare spare tracks for marker net $name"
    }
    lassign $chosen nx0 nx1
    # Keep every guide but the run's top-layer ones, then the run in its new column and the end
    # rows' joins on the layer below
    set keep {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      if {[$guide getLayer] eq $top && [$box xMin] == $cx0 && [$box xMax] == $cx1 &&
          [$box yMin] >= $ry0 && [$box yMax] <= $ry1} {
        continue
      }
      lappend keep [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested]]
    }
    set rows [[$block getGCellGrid] getGridY]
    set row_low [lindex $rows [expr {[lsearch -sorted -integer -bisect $rows $ry0]}]]
    set row_high [lindex $rows [expr {[lsearch -sorted -integer -bisect $rows [expr {$ry1 - 1}]]}]]
    set pitch_y [expr {[lindex $rows 1] - [lindex $rows 0]}]
    # Joins in the end rows and in every row where a guide on the layer below meets the old column
    set join_rows [list $row_low $row_high]
    foreach item $keep {
      lassign $item layer via x0 y0 x1 y1
      if {$layer eq $below && $x0 <= $cx1 && $x1 >= $cx0 && $y0 >= $ry0 && $y1 <= $ry1} {
        lappend join_rows [lindex $rows [lsearch -sorted -integer -bisect $rows $y0]]
      }
    }
    lappend keep [list $top $top $nx0 $ry0 $nx1 $ry1 0]
    foreach row [lsort -unique -integer $join_rows] {
      set y1 [expr {$row + $pitch_y}]
      lappend keep [list $below $below [expr {min($cx0, $nx0)}] $row [expr {max($cx1, $nx1)}] $y1 0]
      lappend keep [list $below $top $nx0 $row $nx1 $y1 0]
      lappend keep [list $top $top $nx0 $row $nx1 $y1 0]
      lappend keep [list $below $top $cx0 $row $cx1 $y1 0]
    }
    $net clearGuides
    foreach item $keep {
      lassign $item layer via x0 y0 x1 y1 congested
      set box [odb::Rect]
      $box init $x0 $y0 $x1 $y1
      odb::dbGuide_create $net $layer $via $box $congested
    }
    dict lappend guides_by_column $nx0 [list $net $ry0 $ry1]
    puts [format "flow: marker net %s moves its %s run %.2f..%.2f from column %.2f to %.2f" $name \
      [$top getName] [expr {$ry0 / double($dbu)}] [expr {$ry1 / double($dbu)}] \
      [expr {$cx0 / double($dbu)}] [expr {$nx0 / double($dbu)}]]
    incr moved
  }
  return $moved
}

# Take the wires of the signal nets in a report's markers, and of the signal nets of the cells
# within marker_reach_um of each marker (eco_destroy_near, eco_route.tcl); returns their count.
# The router is deterministic: a net routed again among the same wires takes the same path, and
# top-route-12's eco round 2 kept its markers under the M7 layer (net9926 on M1 to M3, clock nets
# against VSS rails on M2, l2_rsp_data[132] against a VSS via on M4) as they were.
set ::marker_reach_um 1.0
proc drop_marker_wires {block report} {
  set count 0
  foreach net [marker_nets $block $report] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  set reach [expr {round($::marker_reach_um * [$block getDbUnitsPerMicron])}]
  set boxes {}
  foreach marker [report_markers $block $report] {
    lassign $marker type names layer x0 y0 x1 y1
    lappend boxes [list [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}]]
  }
  set near [eco_destroy_near $block $boxes [dict create]]
  puts "flow: $count nets in the markers and $near nets of the cells beside them lose their wires"
  return [expr {$count + $near}]
}

# Passes of each route of route_clean: all that the level's DROUTE_END_ITER allows (the router
# stops early once no marker is left), where the droute stage's rounds stop at eco_route_passes.
# A route in a session of its own reroutes the whole die in its first passes, whatever the
# database already holds: top-route-13c's eco stage left 10 markers after its first route's four
# passes (20, 21, 6 and 4.5 minutes on 14 threads), and its second round, in a new session,
# began at 742 after its first pass (25 minutes); a route of the first round's database in a new
# session with nothing taken stood at 227 markers 70% into its first pass (diagnostic run of the
# fourteenth pass, 8 threads). The passes after the fourth, in the first session, work only
# round the markers left. The fifth pass of top-route-11's droute held one worker for 45 minutes
# with 61 markers left; a stage that stalls so is stopped by hand and recorded.
set ::route_clean_passes [expr {$::env(DROUTE_END_ITER) + 1}]

# One detailed route in this session, of at most route_clean_passes passes (and never more than
# the level's DROUTE_END_ITER allows). Returns its markers, or -1 when the router stopped on
# DRT-1231 (a pin without an access point), after the pin's net has lost its wires; the database
# then holds the wires from before the route.
proc route_once {block stage report} {
  set last_pass [expr {min($::route_clean_passes - 1, $::env(DROUTE_END_ITER))}]
  if {![catch {detailed_route -output_drc $report -droute_end_iter $last_pass -verbose 1} message]} {
    return [eco_markers $report]
  }
  if {![regexp {DRT-1231|does not have access point} $message]} {
    error $message
  }
  # The message may carry only the code: the pin is then read from the stage's log, the last
  # one named there
  set text $message
  foreach log [list [file join [expr {[info exists ::env(LOG_DIR)] ? $::env(LOG_DIR) : "."}] $stage.log] \
      $::env(BUILD_DIR)/logs/$stage.log] {
    if {[file exists $log]} {
      set handle [open $log]
      append text "\n" [read $handle]
      close $handle
    }
  }
  set found [regexp -all -inline {Pin (\S+) does not have access point} $message]
  if {[llength $found] == 0} {
    set found [regexp -all -inline {Pin (\S+) does not have access point} $text]
  }
  if {[llength $found] == 0} {
    error $message
  }
  set pin_name [string map {\\ {}} [lindex $found end]]
  set slash [string last / $pin_name]
  set inst_name [string range $pin_name 0 [expr {$slash - 1}]]
  set inst NULL
  foreach candidate [$block getInsts] {
    if {[string map {\\ {}} [$candidate getName]] eq $inst_name} {
      set inst $candidate
      break
    }
  }
  if {$inst eq "NULL"} {
    error "DRT-1231 on $pin_name, whose cell is not found: $message"
  }
  set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
  puts "flow: DRT-1231 on $pin_name; net [$net getName] loses its wires"
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  return -1
}

# Detailed route in rounds; while markers remain, at most rounds more times, their nets get
# columns of their own (reguide_marker_nets) and lose their wires with their neighbours'
# (drop_marker_wires), and the router runs again. Returns the markers left.
#
# Every route after the first runs in an OpenROAD session of its own (route_round.tcl) on the
# database that the route before wrote to the stage's output. Within one session the detailed
# router keeps the design that its first call read, and does not see wires taken from the database
# afterwards: on top-route-13 the eco stage's second and third rounds, in the stage's session,
# reported the same 10 markers as its first, the M7 short of net12301 and net12302 at
# x = 128.528 um over u_slice3 among them, while the database that the stage then wrote held both
# nets on two tracks of their new column (127.952 and 128.080 um) and no M7 wire at all at
# x = 128.4 to 128.7 um there; the markers of l2_rsp_data[132] and net9926 named shapes that the
# written wires do not hold either. A route that stops on DRT-1231 goes on in a new session too,
# from the database as it was before that route, with the pin's net's wires taken: on top-route-13b
# a restart in the same session began at 1,030 markers where the route had begun at 742. Once a
# later route has run, the stage's output is its database, the stage's own session no longer holds
# the layout, and the stage ends with finish_routed_stage.
proc route_clean {block stage report rounds} {
  set ::route_rounds_run 0
  set markers [route_once $block $stage $report]
  if {$markers == 0 || ($markers > 0 && $rounds == 0)} {
    return $markers
  }
  write_db $::env(STAGE_OUT)
  set round 1
  set restarts 0
  while {1} {
    if {$markers < 0} {
      incr restarts
      if {$restarts > 5} {
        error "DRT-1231 stopped the router $restarts times"
      }
      set ::env(ROUND_RESTART) 1
      puts "flow: the route starts again in a session of its own on $::env(STAGE_OUT)"
    } else {
      if {$markers == 0 || $round > $rounds} {
        return $markers
      }
      incr round
      set ::env(ROUND_RESTART) 0
      puts "flow: round $round in a session of its own on $::env(STAGE_OUT)"
    }
    set ::env(ROUND_DB) $::env(STAGE_OUT)
    set ::env(ROUND_REPORT) $report
    set ::env(ROUND_STAGE) $stage
    set ::env(ROUND_PASSES) $::route_clean_passes
    set result $::env(STAGE_OUT).markers
    file delete $result
    exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
      $::env(PROJECT_ROOT)/flow/bharal_tlb/route_round.tcl >@ stdout 2>@ stderr
    incr ::route_rounds_run
    if {![file exists $result]} {
      error "the routing session wrote no $result"
    }
    set handle [open $result]
    set markers [string trim [read $handle]]
    close $handle
    if {![string is integer -strict $markers]} {
      error "the routing session's result $result is not a count: $markers"
    }
    if {$markers >= 0} {
      puts "flow: routing round $round: $markers markers"
    }
  }
}

# End a stage that routed with route_clean: write the stage's output, unless a later round's
# session wrote it (the stage's own session then no longer holds the layout)
proc finish_routed_stage {} {
  if {[info exists ::route_rounds_run] && $::route_rounds_run > 0} {
    if {![file exists $::env(STAGE_OUT)]} {
      error "the last routing round wrote no $::env(STAGE_OUT)"
    }
    puts "flow: $::env(STAGE_OUT) is the last routing round's database"
    return
  }
  if {![design_is_routed]} {
    error "design has unrouted nets"
  }
  save_stage
}

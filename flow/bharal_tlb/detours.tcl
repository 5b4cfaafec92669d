# Nets whose global-route guides leave the box of their pins by more than a margin, which the
# global-route stages of the top report (a detour round the column shows as such a net)

proc guide_detours {margin_um {show 10}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {$margin_um * $dbu}]
  set count 0
  set rows {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set guides [$net getGuides]
    if {[llength $guides] == 0} continue
    set px0 1e18; set py0 1e18; set px1 -1e18; set py1 -1e18
    foreach it [$net getITerms] {
      set b [$it getBBox]
      set px0 [expr {min($px0,[$b xMin])}]; set py0 [expr {min($py0,[$b yMin])}]
      set px1 [expr {max($px1,[$b xMax])}]; set py1 [expr {max($py1,[$b yMax])}]
    }
    foreach bt [$net getBTerms] {
      set b [$bt getBBox]
      set px0 [expr {min($px0,[$b xMin])}]; set py0 [expr {min($py0,[$b yMin])}]
      set px1 [expr {max($px1,[$b xMax])}]; set py1 [expr {max($py1,[$b yMax])}]
    }
    set gx0 1e18; set gy0 1e18; set gx1 -1e18; set gy1 -1e18
    foreach g $guides {
      set b [$g getBox]
      set gx0 [expr {min($gx0,[$b xMin])}]; set gy0 [expr {min($gy0,[$b yMin])}]
      set gx1 [expr {max($gx1,[$b xMax])}]; set gy1 [expr {max($gy1,[$b yMax])}]
    }
    set out [expr {max($px0-$gx0, $py0-$gy0, $gx1-$px1, $gy1-$py1)}]
    if {$out > $margin} {
      incr count
      lappend rows [list [expr {$out/$dbu}] [$net getName] [expr {$px0/$dbu}] [expr {$py0/$dbu}] [expr {$px1/$dbu}] [expr {$py1/$dbu}] [expr {$gx0/$dbu}] [expr {$gy0/$dbu}] [expr {$gx1/$dbu}] [expr {$gy1/$dbu}]]
    }
  }
  foreach r [lrange [lsort -real -decreasing -index 0 $rows] 0 [expr {$show-1}]] {
    puts [format "detour %6.1f um %s pins %.1f,%.1f..%.1f,%.1f guides %.1f,%.1f..%.1f,%.1f" {*}$r]
  }
  puts "flow: $count nets leave their pins' box by more than $margin_um um"
  return $count
}

# Replace the guides of each detoured net by a corridor over its pins' box, widened by a margin, on
# every routing layer. Both global routers take nets whose pins lie under an M7 strap pair round
# the column rather than step to a free track beside it (runs/top-grid-and-routing.rst); the
# detailed router finds that step inside the corridor. The M7 guides leave out the straps'
# columns: over a slice a wire can neither change layer (the slice holds M1 to M6) nor jog (M7
# routes one way, on grid), and the detailed router's workers are shorter than a slice, so a wire
# that track assignment puts beside or on a strap stays there. On top-route-12 the first four
# passes left 77 markers, most of them bc_data nets to u_slice7 on one track at the edge of a
# strap over the whole of u_slice6, shorted to the strap and to each other. With guides on both
# sides of the straps' columns they left 6, pairs of nets shorted on the track at the columns'
# edge: each corridor's M7 guide is one gcell column of its own choosing, at most two to a column.
proc straighten_detours {limit_um margin_um} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {$limit_um * $dbu}]
  set margin [expr {round($margin_um * $dbu)}]
  set die [$block getDieArea]
  set layers {}
  for {set level 1} {$level <= 7} {incr level} {
    lappend layers [$tech findLayer M$level]
  }
  set slice_rows {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      # Leave the slice's edge pins inside the corridor's lower layers
      set edge [expr {round($::env(MACRO_HALO) * $dbu)}]
      lappend slice_rows [expr {[[$inst getBBox] yMin] + $edge}] [expr {[[$inst getBBox] yMax] - $edge}]
    }
  }
  set columns [strap_columns [lindex $layers end]]
  set gcells [[$block getGCellGrid] getGridX]
  if {[llength $gcells] < 2} {
    error "the block has no gcell grid"
  }
  set load [dict create]
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set guides [$net getGuides]
    if {[llength $guides] == 0} {
      continue
    }
    set boxes {}
    foreach iterm [$net getITerms] {
      lappend boxes [$iterm getBBox]
    }
    foreach bterm [$net getBTerms] {
      lappend boxes [$bterm getBBox]
    }
    set px0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
    set py0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
    set px1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
    set py1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
    set gx0 [tcl::mathfunc::min {*}[lmap guide $guides {[$guide getBox] xMin}]]
    set gy0 [tcl::mathfunc::min {*}[lmap guide $guides {[$guide getBox] yMin}]]
    set gx1 [tcl::mathfunc::max {*}[lmap guide $guides {[$guide getBox] xMax}]]
    set gy1 [tcl::mathfunc::max {*}[lmap guide $guides {[$guide getBox] yMax}]]
    if {max($px0 - $gx0, $py0 - $gy0, $gx1 - $px1, $gy1 - $py1) <= $limit} {
      continue
    }
    set x0 [expr {max([$die xMin], $px0 - $margin)}]
    set y0 [expr {max([$die yMin], $py0 - $margin)}]
    set x1 [expr {min([$die xMax], $px1 + $margin)}]
    set y1 [expr {min([$die yMax], $py1 + $margin)}]
    $net clearGuides

    # M7 runs the corridor's height in one gcell column clear of the supply straps, the nearest
    # to the pins that holds fewer than two corridors; the layers below the corridor's width,
    # only where no slice stands, since their obstructions cover M1 to M6 (on top-route-5 the
    # router left 77 shorts with the slices and their M6 straps where the corridor reached into
    # them)
    set spans [list [list $y0 $y1]]
    foreach {low high} $slice_rows {
      set cut {}
      foreach span $spans {
        lassign $span a b
        if {$b <= $low || $a >= $high} {
          lappend cut $span
          continue
        }
        if {$a < $low} {
          lappend cut [list $a $low]
        }
        if {$b > $high} {
          lappend cut [list $high $b]
        }
      }
      set spans $cut
    }
    set top [lindex $layers end]
    lassign [corridor_column $columns $gcells [expr {($px0 + $px1) / 2}] $x0 $x1 load] a b
    set box [odb::Rect]
    $box init $a $y0 $b $y1
    odb::dbGuide_create $net $top $top $box 0
    foreach span $spans {
      lassign $span a b
      set box [odb::Rect]
      $box init $x0 $a $x1 $b
      foreach layer $layers upper [concat [lrange $layers 1 end] [list ""]] {
        if {$layer ne $top} {
          odb::dbGuide_create $net $layer $layer $box 0
        }
        if {$upper ne ""} {
          odb::dbGuide_create $net $layer $upper $box 0
        }
      }
    }
    incr count
  }
  puts "flow: $count detoured nets given a corridor of $margin_um um over their pins"
  return $count
}

# The supply straps on a layer, as {x0 y0 x1 y1} sorted by x0
proc layer_straps {layer} {
  set straps {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq [$layer getName]} {
          lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  return [lsort -integer -index 0 $straps]
}

# The columns of a vertical layer that no wire's centre line may take: each supply strap widened
# by its spacing and half a wire, merged where they meet (a strap pair and its gap make one)
proc strap_columns {layer} {
  set half [expr {[$layer getWidth] / 2}]
  set spans {}
  foreach strap [layer_straps $layer] {
    lassign $strap x0 y0 x1 y1
    set keep [expr {[$layer getSpacing [expr {$x1 - $x0}] [expr {$y1 - $y0}]] + $half}]
    lappend spans [list [expr {$x0 - $keep}] [expr {$x1 + $keep}]]
  }
  set merged {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span a b
    if {[llength $merged] && $a <= [lindex $merged end]} {
      lset merged end [expr {max([lindex $merged end], $b)}]
    } else {
      lappend merged $a $b
    }
  }
  if {[llength $merged] == 0} {
    error "no supply strap on [$layer getName]"
  }
  return $merged
}

# The gcell column for a corridor's M7 guide: of the columns between x0 and x1 clear of the
# straps' columns, the nearest to x that holds fewer than two corridors (counted in the variable
# named by load_name, a dict by column)
proc corridor_column {columns gcells x x0 x1 load_name} {
  upvar 1 $load_name load
  set free [free_columns $columns $x0 $x1 1]
  set candidates {}
  foreach left [lrange $gcells 0 end-1] right [lrange $gcells 1 end] {
    foreach {a b} $free {
      if {$left >= $a && $right <= $b} {
        lappend candidates [list [expr {abs(($left + $right) / 2 - $x)}] $left $right]
        break
      }
    }
  }
  foreach candidate [lsort -integer -index 0 [lsort -integer -index 1 $candidates]] {
    lassign $candidate distance left right
    if {![dict exists $load $left] || [dict get $load $left] < 2} {
      dict incr load $left
      return [list $left $right]
    }
  }
  error "no free gcell column for a corridor between $x0 and $x1"
}

# The parts of x0..x1 outside the columns, as a flat list of ends, each at least one pitch wide
proc free_columns {columns x0 x1 pitch} {
  set free {}
  set at $x0
  foreach {a b} $columns {
    if {$b <= $at} {
      continue
    }
    if {$a >= $x1} {
      break
    }
    if {$a - $at >= $pitch} {
      lappend free $at $a
    }
    set at [expr {max($at, $b)}]
  }
  if {$x1 - $at >= $pitch} {
    lappend free $at $x1
  }
  if {[llength $free] == 0} {
    error "a corridor $x0..$x1 lies wholly under supply straps"
  }
  return $free
}

# Keep the router out of the gap between the two M7 straps of a pair. The grid sets them 0.16 um
# apart, and an M7 wire there (0.032 um) would need 0.072 um to each strap: the track in the gap
# cannot be used, yet both routers took it. On top-route-11 the detailed route held at 122 markers,
# most of them bc_data nets to u_slice7 run over u_slice6 in that gap, shorted to each other and
# too close to the straps (and clock_trunk_4_y on a VDD strap over u_slice3); on top-route-8 the
# same nets had left it for the free tracks beside the pair only in the fifth pass. Each gap
# narrower than a wire and its two spacings gets a routing obstruction on M7 over its length.
proc block_strap_gaps {layer_name} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set width [$layer getWidth]
  set straps [layer_straps $layer]
  set widest [tcl::mathfunc::max {*}[lmap strap $straps {expr {[lindex $strap 2] - [lindex $strap 0]}}]]
  set reach [expr {$width + 2 * [$layer getSpacing $widest 0]}]
  set count 0
  for {set i 0} {$i < [llength $straps]} {incr i} {
    lassign [lindex $straps $i] ax0 ay0 ax1 ay1
    # Each strap to the east that runs beside this one, closer than a wire and two spacings
    for {set j [expr {$i + 1}]} {$j < [llength $straps]} {incr j} {
      lassign [lindex $straps $j] bx0 by0 bx1 by1
      if {$bx0 - $ax1 >= $reach} {
        break
      }
      set y0 [expr {max($ay0, $by0)}]
      set y1 [expr {min($ay1, $by1)}]
      if {$bx0 <= $ax1 || $y1 <= $y0} {
        continue
      }
      set run [expr {$y1 - $y0}]
      set need [expr {$width + [$layer getSpacing [expr {$ax1 - $ax0}] $run] \
                        + [$layer getSpacing [expr {$bx1 - $bx0}] $run]}]
      if {$bx0 - $ax1 < $need} {
        odb::dbObstruction_create $block $layer $ax1 $y0 $bx0 $y1
        incr count
      }
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  puts "flow: $count gaps between $layer_name straps obstructed ([llength $straps] straps;\
    a wire beside two of the widest needs [expr {$reach / double($dbu)}] um)"
  if {$count == 0} {
    error "no gap between $layer_name straps found"
  }
  return $count
}

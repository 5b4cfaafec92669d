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
  set holes [slice_holes $block]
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
    # to the pins that holds fewer than two corridors; the layers below over the corridor less
    # the slices' boxes (corridor_boxes), since the slices' obstructions cover M1 to M6
    set top [lindex $layers end]
    lassign [corridor_column $columns $gcells [expr {($px0 + $px1) / 2}] $x0 $x1 load] a b
    set box [odb::Rect]
    $box init $a $y0 $b $y1
    odb::dbGuide_create $net $top $top $box 0
    foreach part [corridor_boxes $net $boxes [list $x0 $y0 $x1 $y1] $holes] {
      set box [odb::Rect]
      $box init {*}$part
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

# The slices' boxes that a corridor's layers below M7 leave out, as {x0 y0 x1 y1}: each slice's
# box over its full width, shrunk by MACRO_HALO at its north and south edges only, so that the
# pins on those edges stay inside the corridor. The sides are not shrunk: the router takes a
# guide's whole gcells, and a via guide of the layer below M7 lets it use M7 over the same box.
# On top-route-18 a corridor that reached MACRO_HALO into a slice's side let the router take
# net6849 to M7 0.95 um inside u_slice4 through M4 to M6 in the slice's edge (5 markers after the
# hold_trim stage's first route). The gcell over a side's edge still holds the slice's side pins.
# An earlier rule cut the lower layers by the slices' rows over the corridor's whole width, which
# left a pin beside a slice, within its rows, without a guide below M7: on top-route-18 the eco
# stage's corridor for net6849 (u_slice4 and u_slice5 bc_vol[3], driven by place6851 1.2 um east
# of u_slice4) had nothing below M7 at the driver, and two routing rounds left the same 4 shorts
# with the slice's edge and its pin res_data[77].
proc slice_holes {block} {
  set edge [expr {round($::env(MACRO_HALO) * [$block getDbUnitsPerMicron])}]
  set holes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend holes [list [$box xMin] [expr {[$box yMin] + $edge}] \
                          [$box xMax] [expr {[$box yMax] - $edge}]]
    }
  }
  if {[llength $holes] == 0} {
    error "the block holds no slice"
  }
  return $holes
}

# The parts of box {x0 y0 x1 y1} outside every box of holes, as a list of boxes
proc box_minus {box holes} {
  set parts [list $box]
  foreach hole $holes {
    lassign $hole hx0 hy0 hx1 hy1
    set next {}
    foreach part $parts {
      lassign $part x0 y0 x1 y1
      if {$hx1 <= $x0 || $hx0 >= $x1 || $hy1 <= $y0 || $hy0 >= $y1} {
        lappend next $part
        continue
      }
      set oy0 [expr {max($y0, $hy0)}]
      set oy1 [expr {min($y1, $hy1)}]
      if {$y0 < $oy0} {
        lappend next [list $x0 $y0 $x1 $oy0]
      }
      if {$oy1 < $y1} {
        lappend next [list $x0 $oy1 $x1 $y1]
      }
      if {$x0 < $hx0} {
        lappend next [list $x0 $oy0 $hx0 $oy1]
      }
      if {$hx1 < $x1} {
        lappend next [list $hx1 $oy0 $x1 $oy1]
      }
    }
    set parts $next
  }
  return $parts
}

# A corridor's boxes below M7: the corridor less the holes (slice_holes). Every pin's box (pins,
# a list of odb::Rect) must meet one of them, else the net would have no guide at a pin: that is
# an error.
proc corridor_boxes {net pins corridor holes} {
  set parts [box_minus $corridor $holes]
  foreach pin $pins {
    set met 0
    foreach part $parts {
      lassign $part a0 b0 a1 b1
      if {[$pin xMin] <= $a1 && [$pin xMax] >= $a0 && [$pin yMin] <= $b1 && [$pin yMax] >= $b0} {
        set met 1
        break
      }
    }
    if {!$met} {
      set dbu [[ord::get_db_block] getDbUnitsPerMicron]
      error [format "net %s: a pin at %.2f,%.2f meets no corridor box below M7" \
        [$net getName] [expr {[$pin xMin] / double($dbu)}] [expr {[$pin yMin] / double($dbu)}]]
    }
  }
  return $parts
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

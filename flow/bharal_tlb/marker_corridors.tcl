# Corridors for the nets in an earlier stage's markers (hold_trim and hold_fix stages)
#
# The reroute and eco stages give each detoured net a corridor over its pins (detours.tcl), whose
# layers below M7 leave out the slices' rows over the corridor's whole width. A pin beside a
# slice, within the slice's rows, is then left without a guide below M7. On top-route-18 the eco
# stage's corridor for net6849 (u_slice4 and u_slice5 bc_vol[3], driven by place6851 1.2 um east
# of u_slice4) put M7 in a gcell column over u_slice4's east edge and nothing below M7 at the
# driver; the router took the net from the driver to that column on M4 to M6 inside the slice's
# edge, over the slice pin res_data[77], and two routing rounds left the same 4 shorts with the
# slice and the pin's net.
#
# Here each signal net in the markers of an earlier stage's report loses its wires and guides and
# gets a corridor over its pins, widened by GRT_CORRIDOR_UM: M7 in one gcell column chosen as in
# detours.tcl but clear of the slices beside the corridor where the corridor has room, and the
# layers below over the corridor less each slice's box, shrunk by MACRO_HALO at its north and
# south edges only (to keep the pins there inside, as detours.tcl does). A pin beside a slice
# keeps its guides on every layer. The sides are not shrunk: the router takes a guide's whole
# gcells, and a via guide of the layer below M7 lets it use M7 over the same box, so a corridor
# that reached MACRO_HALO into a slice's side let the first version of this rule (ae05e6a) take
# net6849 to M7 at x 259.09 um, 0.95 um inside u_slice4, through M4 to M6 in the slice's edge
# again (top-route-18's first hold_trim route: 5 markers, 4 on net6849 at y 453.9 um and one
# with VSS). The gcell over a side's edge still holds the slice's side pins. The corridors of the
# reroute and eco stages keep their rule (their databases are the ones recorded), which the next
# run from the reroute stage is to change.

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

# Give each signal net (clock nets stay) named in the report's markers a corridor as above, and
# take its wires. Returns the count of nets. A missing report is an error (marker_nets).
proc marker_corridors {block report} {
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {round($::env(GRT_CORRIDOR_UM) * $dbu)}]
  set edge [expr {round($::env(MACRO_HALO) * $dbu)}]
  set die [$block getDieArea]
  set layers {}
  for {set level 1} {$level <= 7} {incr level} {
    lappend layers [$tech findLayer M$level]
  }
  set top [lindex $layers end]
  set holes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend holes [list [$box xMin] [expr {[$box yMin] + $edge}] \
                          [$box xMax] [expr {[$box yMax] - $edge}]]
    }
  }
  set columns [strap_columns $top]
  set gcells [[$block getGCellGrid] getGridX]
  if {[llength $gcells] < 2} {
    error "the block has no gcell grid"
  }
  set load [dict create]
  set count 0
  foreach net [marker_nets $block $report] {
    if {[is_clock_net $net]} {
      puts "flow: marker net [$net getName] is a clock net and keeps its guides"
      continue
    }
    set boxes {}
    foreach iterm [$net getITerms] {
      lappend boxes [$iterm getBBox]
    }
    foreach bterm [$net getBTerms] {
      lappend boxes [$bterm getBBox]
    }
    if {[llength $boxes] < 2} {
      error "marker net [$net getName] has fewer than two pins"
    }
    set x0 [expr {max([$die xMin], [tcl::mathfunc::min {*}[lmap b $boxes {$b xMin}]] - $margin)}]
    set y0 [expr {max([$die yMin], [tcl::mathfunc::min {*}[lmap b $boxes {$b yMin}]] - $margin)}]
    set x1 [expr {min([$die xMax], [tcl::mathfunc::max {*}[lmap b $boxes {$b xMax}]] + $margin)}]
    set y1 [expr {min([$die yMax], [tcl::mathfunc::max {*}[lmap b $boxes {$b yMax}]] + $margin)}]
    $net clearGuides
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set centre [expr {([tcl::mathfunc::min {*}[lmap b $boxes {$b xMin}]] + [tcl::mathfunc::max {*}[lmap b $boxes {$b xMax}]]) / 2}]
    # The M7 column keeps clear of the slices beside the corridor where one is free, so that the
    # net changes layer beside a slice and not over its edge
    set spans {}
    foreach {a b} $columns {
      lappend spans [list $a $b]
    }
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set sb [$inst getBBox]
        if {[$sb yMin] < $y1 && [$sb yMax] > $y0} {
          lappend spans [list [$sb xMin] [$sb xMax]]
        }
      }
    }
    set blocked {}
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span a b
      if {[llength $blocked] && $a <= [lindex $blocked end]} {
        lset blocked end [expr {max([lindex $blocked end], $b)}]
      } else {
        lappend blocked $a $b
      }
    }
    if {[catch {corridor_column $blocked $gcells $centre $x0 $x1 load} column]} {
      set column [corridor_column $columns $gcells $centre $x0 $x1 load]
    }
    lassign $column a b
    set box [odb::Rect]
    $box init $a $y0 $b $y1
    odb::dbGuide_create $net $top $top $box 0
    set parts [box_minus [list $x0 $y0 $x1 $y1] $holes]
    # Every pin's box meets a box below M7
    foreach pin $boxes {
      set met 0
      foreach part $parts {
        lassign $part a0 b0 a1 b1
        if {[$pin xMin] <= $a1 && [$pin xMax] >= $a0 && [$pin yMin] <= $b1 && [$pin yMax] >= $b0} {
          set met 1
          break
        }
      }
      if {!$met} {
        error [format "marker net %s: a pin at %.2f,%.2f meets no corridor box below M7" \
          [$net getName] [um [$pin xMin]] [um [$pin yMin]]]
      }
    }
    foreach part $parts {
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
    puts [format "flow: marker net %s: corridor %.2f,%.2f..%.2f,%.2f, M7 column %.2f..%.2f, %d boxes below M7" \
      [$net getName] [um $x0] [um $y0] [um $x1] [um $y1] [um $a] [um $b] [llength $parts]]
    incr count
  }
  return $count
}

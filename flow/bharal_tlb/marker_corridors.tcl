# Corridors for the nets in an earlier stage's markers (hold_trim and hold_fix stages)
#
# Each signal net in the markers of an earlier stage's report loses its wires and guides and gets
# a corridor over its pins, widened by GRT_CORRIDOR_UM, with the layers below M7 as in
# detours.tcl (the corridor less the slices' boxes, corridor_boxes) and M7 in one gcell column
# chosen as there but clear of the slices beside the corridor where the corridor has room, so
# that the net changes layer beside a slice and not over its edge. On top-route-18 the eco
# stage's markers were all on net6849 (u_slice4 and u_slice5 bc_vol[3], driven by place6851
# 1.2 um east of u_slice4), whose corridor had put M7 in a gcell column over u_slice4's east edge.

# Give each signal net (clock nets stay) named in the report's markers a corridor as above, and
# take its wires. Returns the count of nets. A missing report is an error (marker_nets).
proc marker_corridors {block report} {
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {round($::env(GRT_CORRIDOR_UM) * $dbu)}]
  set die [$block getDieArea]
  set layers {}
  for {set level 1} {$level <= 7} {incr level} {
    lappend layers [$tech findLayer M$level]
  }
  set top [lindex $layers end]
  set holes [slice_holes $block]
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
    set parts [corridor_boxes $net $boxes [list $x0 $y0 $x1 $y1] $holes]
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

# Top floorplan faults

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Raise slice 5 by 1 um, widening the channel below it past the limit
set slice [$block findInst u_slice5]
set origin [$slice getLocation]
$slice setPlacementStatus PLACED
$slice setLocation [lindex $origin 0] [expr {[lindex $origin 1] + $dbu}]

# Move slice 2 3 um east, out of the column
set slice [$block findInst u_slice2]
set origin [$slice getLocation]
$slice setPlacementStatus PLACED
$slice setLocation [expr {[lindex $origin 0] + 3 * $dbu}] [lindex $origin 1]

# Move a footprint pin of slice 3 to the east edge
set die [$block getDieArea]
place_pin -pin_name {fp_valid[3]} -layer M4 -location [list [expr {[$die xMax] / double($dbu)}] 360.0] \
  -pin_size {0.2 0.024}

# Lower the core's north edge to 700 um
set core [$block getCoreArea]
set smaller [odb::Rect]
$smaller init [$core xMin] [$core yMin] [$core xMax] [expr {700 * $dbu}]
$block setCoreArea $smaller

# Remove the VDD M9 strap under the first bump column, at x = 32.5 um
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M9" &&
        [$box xMin] >= 24500 && [$box xMax] <= 40500} {
      odb::dbSBox_destroy $box
    }
  }
}

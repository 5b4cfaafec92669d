# Slice floorplan faults

set block [ord::get_db_block]
set db [ord::get_db]

# Turn the first bank so that its pins face away from its pair
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == "fakeram_256x64"} {
    lappend banks [list [$inst getName] $inst]
  }
}
set bank [lindex [lsort -dictionary -index 0 $banks] 0 1]
set origin [$bank getLocation]
$bank setPlacementStatus PLACED
$bank setOrient [expr {[$bank getOrient] == "R0" ? "MY" : "R0"}]
$bank setLocation {*}$origin

# Move a footprint pin to the east edge
set die [$block getDieArea]
place_pin -pin_name fp_valid -layer M4 -location [list [expr {[$die xMax] / 1000.0}] 20.0] \
  -pin_size {0.2 0.024}

# Put a cell in the descriptor macro's halo
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == "fakeram7_64x256"} {
    set box [$inst getBBox]
  }
}
foreach inst [$block getInsts] {
  if {[string match BUF* [[$inst getMaster] getName]]} {
    $inst setLocation [expr {[$box xMin] + 2000}] [expr {[$box yMin] - 1080}]
    break
  }
}

# Add a flop without scan
set flop [odb::dbInst_create $block [$db findMaster DFFHQNx1_ASAP7_75t_R] plain_flop]
$flop setLocation [$die xMin] [$die yMin]
$flop setPlacementStatus PLACED

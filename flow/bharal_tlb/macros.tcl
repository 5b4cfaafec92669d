# Top slice placement

source $::env(PROJECT_ROOT)/flow/common/procs.tcl
open_stage

set block [ord::get_db_block]
set core [$block getCoreArea]
set halo $::env(MACRO_HALO)

# Stack the slices in one column by the number in their names, slice 0 at the south
set slices [macros_of tlb_slice]
if {[llength $slices] != 8} {
  error "expected 8 slices, found [llength $slices]"
}
set slice_height [um [[[lindex $slices 0] getMaster] getHeight]]
set pitch [expr {$slice_height + $::env(CHANNEL)}]
foreach slice $slices {
  if {![regexp {(\d+)$} [$slice getName] -> index]} {
    error "slice [$slice getName] has no number"
  }
  set y [expr {$::env(SOUTH_STRIP) + $::env(CHANNEL) + $index * $pitch}]
  place_macro -macro_name [$slice getName] -orientation R0 -location [list $::env(SIDE_STRIP) $y]
  $slice setPlacementStatus FIRM
  set box [$slice getBBox]
  puts [format "flow: %-10s x %7.2f..%7.2f y %7.2f..%7.2f" [$slice getName] \
    [um [$box xMin]] [um [$box xMax]] [um [$box yMin]] [um [$box yMax]]]
  if {[$box yMax] > [$core yMax] || [$box xMax] > [$core xMax]} {
    error "slice [$slice getName] does not fit in the core"
  }
}

# Cut rows around the slices and insert taps
tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo \
  -halo_width_y $halo

save_stage

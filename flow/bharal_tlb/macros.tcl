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
# Each slice goes a channel above the one below it. place_macro snaps the origin onto its grid,
# which left 10.032 um below u_slice0 and 10.040 um below u_slice5 on the first 10 um floorplan,
# so a slice that lands high is set one snap lower.
set below $::env(SOUTH_STRIP)
lassign [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridPatternY 0] - - snap
foreach slice $slices {
  if {![regexp {\d+$} [$slice getName]]} {
    error "slice [$slice getName] has no number"
  }
  set y [expr {$below + $::env(CHANNEL)}]
  place_macro -macro_name [$slice getName] -orientation R0 -location [list $::env(SIDE_STRIP) $y]
  set landed [um [[$slice getBBox] yMin]]
  if {$landed > $y + 1e-6} {
    set origin [$slice getLocation]
    $slice setPlacementStatus PLACED
    $slice setLocation [lindex $origin 0] [expr {[lindex $origin 1] - $snap}]
  }
  $slice setPlacementStatus FIRM
  set box [$slice getBBox]
  set below [um [$box yMax]]
  puts [format "flow: %-10s x %7.2f..%7.2f y %7.3f..%7.3f, channel below %.3f um" [$slice getName] \
    [um [$box xMin]] [um [$box xMax]] [um [$box yMin]] [um [$box yMax]] [expr {[um [$box yMin]] - $y + $::env(CHANNEL)}]]
  if {[um [$box yMin]] > $y + 1e-6} {
    error "slice [$slice getName] lands at [um [$box yMin]] um, above $y um"
  }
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

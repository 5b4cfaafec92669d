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

# The top row of each channel goes. Its upper VSS rail lies within the slices' grid halo, where no
# core-grid strap reaches it, so it is fed only along the row: on top-route-6 the bus-stage buffers
# on that row below slice 1 read 20.0 mV of VSS drop (make ir-spread), against 9 mV elsewhere.
# Without the row the channel's top rail is the VDD rail below it, which its strap reaches.
if {$::env(CHANNEL_TOP_ROW_CUT)} {
  set cut 0
  foreach slice $slices {
    set bottom [[$slice getBBox] yMin]
    set top_row ""
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box yMax] <= $bottom && [$box xMax] > [[$slice getBBox] xMin] && [$box xMin] < [[$slice getBBox] xMax]
          && ($top_row eq "" || [$box yMax] > [[$top_row getBBox] yMax])} {
        set top_row $row
      }
    }
    if {$top_row eq ""} {
      error "no row below slice [$slice getName]"
    }
    set y_low [[$top_row getBBox] yMin]
    set y_high [[$top_row getBBox] yMax]
    foreach row [$block getRows] {
      if {[[$row getBBox] yMin] == $y_low} {
        odb::dbRow_destroy $row
        incr cut
      }
    }
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {![[$inst getMaster] isBlock] && [$box yMin] >= $y_low && [$box yMax] <= $y_high} {
        odb::dbInst_destroy $inst
      }
    }
    puts [format "flow: row at y %.3f..%.3f um below %s cut" [um $y_low] [um $y_high] [$slice getName]]
  }
  puts "flow: $cut rows cut"
}

save_stage

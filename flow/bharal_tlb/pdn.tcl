# Top power grid and bump map

source $::env(PROJECT_ROOT)/flow/common/procs.tcl
open_stage

# The whole grid stands before placement, so that placement and global routing see the straps
# that detailed routing will meet. Built after global routing, as on the top of cd61f39, the
# straps made the second global route detour nets round the column (res_data[40] missed setup
# by 1.37 ns at sign-off, top-signoff-4).
source $::env(PROJECT_ROOT)/flow/bharal_tlb/pdn_grid.tcl
pdngen

# Every bump must have a strap of its net under its pad; write the sign-off sources
set points [bump_feed_points $bumps $::env(BUMP_PAD)]
write_bump_sources $::env(BUILD_DIR)/bump_sources.toml $points $bumps $::env(BUMP_PITCH) $::env(BUMP_PAD)
set counts [dict create VDD 0 VSS 0]
foreach bump $bumps {
  dict incr counts [lindex $bump 0]
}
puts [format "flow: %d bumps (VDD %d, VSS %d), %d feed points, first at %.1f, %.1f um" \
  [llength $bumps] [dict get $counts VDD] [dict get $counts VSS] [expr {[llength $points] / 2}] \
  [lindex $bumps 0 1] [lindex $bumps 0 2]]

save_stage

# Top floorplan

source $::env(PROJECT_ROOT)/flow/common/procs.tcl
open_stage

# Size the die and core
set width $::env(DIE_WIDTH)
set height $::env(DIE_HEIGHT)
set margin $::env(CORE_MARGIN)
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
source $::env(MAKE_TRACKS)
set_layers

# Give each tie cell a single load
foreach cell_and_port [list $::env(TIELO_CELL_AND_PORT) $::env(TIEHI_CELL_AND_PORT)] {
  lassign $cell_and_port cell port
  repair_tie_fanout [get_lib_pins */$cell/$port]
}

set used [utilization]
puts [format "flow: core %.1f um2, cells %.1f um2, slices %.1f um2" \
  [dict get $used core] [dict get $used cells] [dict get $used macros]]

save_stage

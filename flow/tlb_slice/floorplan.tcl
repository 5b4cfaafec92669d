# Slice floorplan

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

# Report the outline that the synthesized area needs
set used [utilization]
set flop_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[string match DFF* [$master getName]]} {
    set flop_area [expr {$flop_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}

# Scan twins are 25% larger than the plain flops, and taps take about 1% of the core
set core_area [dict get $used core]
set placed_area [expr {[dict get $used cells] + 0.25 * $flop_area + 0.01 * $core_area \
  + [dict get $used macros]}]
set target [expr {$::env(TARGET_UTILIZATION) / 100.0}]
set needed_height [expr {$placed_area / $target / ($width - 2 * $margin) + 2 * $margin}]
puts [format "flow: core %.1f um2, cells %.1f um2, flops %.1f um2, macros %.1f um2" \
  $core_area [dict get $used cells] $flop_area [dict get $used macros]]
puts [format "flow: expected utilization %.1f%%, height for %d%% at this width %.2f um" \
  [expr {100.0 * $placed_area / $core_area}] $::env(TARGET_UTILIZATION) $needed_height]

save_stage

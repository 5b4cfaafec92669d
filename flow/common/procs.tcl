# Stage procedures

proc open_stage {{corners slow} {tree 0}} {
  source $::env(PLATFORM_TCL)
  if {$corners eq "slow"} {
    foreach lib $::env(LIB_FILES) {
      read_liberty $lib
    }
  } else {
    define_corners slow fast
    foreach lib [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
      read_liberty -corner slow $lib
    }
    foreach lib [concat $::env(BC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS_FAST)] {
      read_liberty -corner fast $lib
    }
  }
  read_db $::env(STAGE_IN)

  # Port budgets follow the clock tree's mean arrival once it is built
  set ::clock_tree_built $tree
  read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(PLACE_DONT_USE)
  set_thread_count $::env(NUM_CORES)
  if {[llength [[ord::get_db_block] getTrackGrids]] > 0} {
    set_layers
  }
}

proc set_layers {} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

proc save_stage {} {
  write_db $::env(STAGE_OUT)
  puts "wrote $::env(STAGE_OUT)"
}

proc macros_of {master_pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [string match $master_pattern [$master getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap item [lsort -dictionary -index 0 $found] {lindex $item 1}]
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc utilization {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  return [dict create cells $cell_area macros $macro_area core $core_area \
    percent [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
}

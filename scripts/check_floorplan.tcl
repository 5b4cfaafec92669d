# Slice and top floorplan check

set passed 0
set failed 0

proc pass {check message} {
  puts "ok   $check: $message"
  incr ::passed
}

proc fail {check message} {
  puts "FAIL $check: $message"
  incr ::failed
}

proc finish {} {
  puts "$::passed passed, $::failed failed"
  if {$::failed > 0} {
    exit 1
  }
  exit 0
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Read the flow's settings, later files overriding earlier ones
set settings [dict create]
foreach path $::env(CHECK_CONFIG) {
  puts "reading settings from $path"
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> key value]} {
      dict set settings $key $value
    }
  }
  close $file
}
set required [dict create \
  tlb_slice {TARGET_UTILIZATION UTILIZATION_TOLERANCE MACRO_HALO BANK_CHANNEL MIN_ROUTING_LAYER
    MAX_ROUTING_LAYER POWER_PIN_LAYER SCAN_CHAINS} \
  bharal_tlb {SOUTH_STRIP SIDE_STRIP CHANNEL MIN_ROUTING_LAYER MAX_ROUTING_LAYER BUMP_PITCH
    BUMP_PAD}]
set level [expr {[dict exists $settings DESIGN_NAME] ? [dict get $settings DESIGN_NAME] : ""}]
if {![dict exists $required $level]} {
  puts "no floorplan checks for design '$level'"
  exit 1
}
foreach key [dict get $required $level] {
  if {![dict exists $settings $key]} {
    puts "setting $key is missing"
    exit 1
  }
}

if {![file exists $::env(CHECK_DB)]} {
  puts "$::env(CHECK_DB) is missing"
  exit 1
}
puts "reading $::env(CHECK_DB)"
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  puts "applying $::env(CHECK_EDIT)"
  source $::env(CHECK_EDIT)
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
set core [$block getCoreArea]
set die [$block getDieArea]

# Measure utilization: cells with taps, plus macros, over the core
set area 0.0
foreach inst [concat $macros $cells] {
  set master [$inst getMaster]
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $area / ([um [$core dx]] * [um [$core dy]])}]

# Side of the die that a pin touches
proc pin_side {bterm die} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMin] <= [$die xMin]} { return west }
      if {[$box xMax] >= [$die xMax]} { return east }
      if {[$box yMin] <= [$die yMin]} { return south }
      if {[$box yMax] >= [$die yMax]} { return north }
    }
  }
  return none
}

# Top checks
if {$level eq "bharal_tlb"} {
  set dbu [$block getDbUnitsPerMicron]

  # The slices' origins land on a 48 nm grid, up to 0.048 um from their planned place, so
  # positions are held to 0.05 um
  set tolerance 0.05

  # Number the slices by their names
  set slice_count 0
  set slices [dict create]
  foreach macro $macros {
    if {[[$macro getMaster] getName] ne "tlb_slice"} {
      continue
    }
    incr slice_count
    if {[regexp {(\d+)$} [$macro getName] -> index]} {
      dict set slices $index $macro
    }
  }
  set indices [lsort -integer [dict keys $slices]]

  # Check utilization against the top's ceiling
  set ceiling [expr {[info exists ::env(UTILIZATION_MAX)] ? $::env(UTILIZATION_MAX) : ""}]
  if {![string is double -strict $ceiling]} {
    fail utilization [format "%.1f%%, but UTILIZATION_MAX gives no ceiling" $utilization]
  } elseif {$utilization <= $ceiling} {
    pass utilization [format "%.1f%%, ceiling %s%%" $utilization $ceiling]
  } else {
    fail utilization [format "%.1f%% over the ceiling of %s%%" $utilization $ceiling]
  }

  # Check channels: the gap below each slice, from the south strip or from the slice beneath it,
  # against the setting and the specification's limit
  set channel_limit 10.0
  set channel [dict get $settings CHANNEL]
  set floor [expr {[$die yMin] + round([dict get $settings SOUTH_STRIP] * $dbu)}]
  set gaps {}
  set wrong {}
  foreach index $indices {
    set slice [dict get $slices $index]
    set box [$slice getBBox]
    set gap [um [expr {[$box yMin] - $floor}]]
    lappend gaps $gap
    if {$gap > $channel_limit + 1e-6} {
      lappend wrong [format "%.3f um below %s, over the specification's limit of %s um" \
        $gap [$slice getName] $channel_limit]
    } elseif {abs($gap - $channel) > $tolerance} {
      lappend wrong [format "%.3f um below %s, not %s um" $gap [$slice getName] $channel]
    }
    set floor [$box yMax]
  }
  if {[llength $gaps] == 0} {
    fail channels "no slices"
  } elseif {[llength $wrong] == 0} {
    pass channels [format "%d channels of %.3f to %.3f um, limit %s um" [llength $gaps] \
      [tcl::mathfunc::min {*}$gaps] [tcl::mathfunc::max {*}$gaps] $channel_limit]
  } else {
    foreach item $wrong {
      puts "     $item"
    }
    fail channels "[llength $wrong] of [llength $gaps] channels"
  }

  # Check the column: u_slice0 to u_slice7 from the south, R0, at one x between the side strips
  set strip [expr {round([dict get $settings SIDE_STRIP] * $dbu)}]
  set west [expr {[$die xMin] + $strip}]
  set east [expr {[$die xMax] - $strip}]
  set wrong {}
  if {$slice_count != 8 || $indices ne {0 1 2 3 4 5 6 7}} {
    lappend wrong "$slice_count slices numbered [list $indices], expected u_slice0 to u_slice7"
  }
  set column_x ""
  set previous ""
  foreach index $indices {
    set slice [dict get $slices $index]
    set box [$slice getBBox]
    set name [$slice getName]
    if {[$slice getOrient] ne "R0"} {
      lappend wrong "$name is [$slice getOrient]"
    }
    if {$column_x eq ""} {
      set column_x [$box xMin]
    } elseif {[$box xMin] != $column_x} {
      lappend wrong [format "%s at x %.3f um, the column at %.3f um" $name [um [$box xMin]] \
        [um $column_x]]
    }
    if {abs([um [expr {[$box xMin] - $west}]]) > $tolerance ||
        abs([um [expr {[$box xMax] - $east}]]) > $tolerance} {
      lappend wrong [format "%s spans x %.3f to %.3f um, not %.3f to %.3f" $name \
        [um [$box xMin]] [um [$box xMax]] [um $west] [um $east]]
    }
    if {$previous ne "" && [$box yMin] < [[$previous getBBox] yMax]} {
      lappend wrong "$name is not above [$previous getName]"
    }
    set previous $slice
  }
  if {[llength $wrong] == 0} {
    pass column [format "%d slices at x %.3f to %.3f um, R0" $slice_count \
      [um $column_x] [um [expr {$column_x + [[[dict get $slices 0] getMaster] getWidth]}]]]
  } else {
    foreach item $wrong {
      puts "     $item"
    }
    fail column "[llength $wrong] problems"
  }

  # Check pin sides: footprints west and results east beside the slice that each serves,
  # everything else south
  set bits_per_slice {fp_valid 1 fp_ready 1 fp_data 64 res_valid 1 res_data 212}
  set misplaced {}
  set signal_pins 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr signal_pins
    set name [$bterm getName]
    set side [pin_side $bterm $die]
    if {![string match fp_* $name] && ![string match res_* $name]} {
      if {$side ne "south"} {
        lappend misplaced "$name on the $side side, expected south"
      }
      continue
    }
    set expected [expr {[string match fp_* $name] ? "west" : "east"}]
    if {$side ne $expected} {
      lappend misplaced "$name on the $side side, expected $expected"
      continue
    }
    if {![regexp {^(\w+)\[(\d+)\]$} $name -> bus bit] || ![dict exists $bits_per_slice $bus]} {
      lappend misplaced "$name serves no known slice"
      continue
    }
    set index [expr {$bit / [dict get $bits_per_slice $bus]}]
    if {![dict exists $slices $index]} {
      lappend misplaced "$name serves slice $index, which is missing"
      continue
    }
    set slice_box [[dict get $slices $index] getBBox]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box yMin] < [$slice_box yMin] || [$box yMax] > [$slice_box yMax]} {
          lappend misplaced [format "%s at y %.3f um, outside u_slice%d at %.3f to %.3f um" $name \
            [um [$box yMin]] $index [um [$slice_box yMin]] [um [$slice_box yMax]]]
        }
      }
    }
  }
  if {$signal_pins == 0} {
    fail pin-side "no signal pins"
  } elseif {[llength $misplaced] == 0} {
    pass pin-side "$signal_pins pins"
  } else {
    foreach item [lrange $misplaced 0 9] {
      puts "     $item"
    }
    fail pin-side "[llength $misplaced] pins misplaced"
  }

  # Check layers: signals on M2 to M7, supply on M1, M2 and M5 to M9
  set wrong {}
  foreach {key expected} {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7} {
    if {[dict get $settings $key] ne $expected} {
      lappend wrong "$key = [dict get $settings $key], expected $expected"
    }
  }
  set lowest [[$tech findLayer M2] getRoutingLevel]
  set highest [[$tech findLayer M7] getRoutingLevel]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set routing_level [[$box getTechLayer] getRoutingLevel]
        if {$routing_level < $lowest || $routing_level > $highest} {
          lappend wrong "pin [$bterm getName] on [[$box getTechLayer] getName]"
        }
      }
    }
  }
  set supply_layers {M1 M2 M5 M6 M7 M8 M9}
  set supply_wires 0
  set stray [dict create]
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        # Skip vias and the fill that pdngen adds to its stacks: the M2 to M5 stacks land on M3
        # and M4
        if {[$box isVia] || [$box getWireShapeType] eq "DRCFILL"} {
          continue
        }
        incr supply_wires
        set layer [[$box getTechLayer] getName]
        if {$layer ni $supply_layers} {
          dict incr stray "[$net getName] on $layer"
        }
      }
    }
  }
  if {$supply_wires == 0} {
    lappend wrong "no supply wires"
  }
  dict for {item count} $stray {
    lappend wrong "$count wires of $item"
  }
  if {[llength $wrong] == 0} {
    pass layers "signals on M2 to M7, $supply_wires supply wires on M1, M2 and M5 to M9"
  } else {
    foreach item [lrange $wrong 0 9] {
      puts "     $item"
    }
    fail layers "[llength $wrong] problems"
  }

  # Check bumps: every pad inside the die, no room for another row or column at any edge, every
  # point of the die within a pitch of a bump, and an M9 strap of its net under every pad. The
  # nets alternate, so a corner lies up to 78 um from the nearest bump of the other net.
  set pitch [dict get $settings BUMP_PITCH]
  set pad [dict get $settings BUMP_PAD]
  set wrong {}
  if {[catch {
    source [file join [file dirname [file normalize [info script]]] bump_map.tcl]
    die_bump_map $pitch $pad
  } bumps]} {
    lappend wrong "no bump map: $bumps"
    set bumps {}
  }
  set die_x [um [$die xMin]]
  set die_y [um [$die yMin]]
  set die_width [um [$die dx]]
  set die_height [um [$die dy]]
  set half [expr {$pad / 2.0}]
  foreach bump $bumps {
    lassign $bump net x y
    if {$x - $half < $die_x || $y - $half < $die_y ||
        $x + $half > $die_x + $die_width || $y + $half > $die_y + $die_height} {
      lappend wrong [format "the pad of the %s bump at %.1f, %.1f um leaves the die" $net $x $y]
    }
  }
  if {[llength $bumps] > 0} {
    set xs [lmap bump $bumps {lindex $bump 1}]
    set ys [lmap bump $bumps {lindex $bump 2}]
    set margins [list west [expr {[tcl::mathfunc::min {*}$xs] - $die_x}] \
      east [expr {$die_x + $die_width - [tcl::mathfunc::max {*}$xs]}] \
      south [expr {[tcl::mathfunc::min {*}$ys] - $die_y}] \
      north [expr {$die_y + $die_height - [tcl::mathfunc::max {*}$ys]}]]
    foreach {edge margin} $margins {
      if {$margin - $half >= $pitch} {
        lappend wrong [format "the %s edge lies %.1f um from the last bump, room for another" $edge $margin]
      }
    }
  }

  # Sample the die, edges included, at most 5 um apart
  set columns [expr {int(ceil($die_width / 5.0))}]
  set rows [expr {int(ceil($die_height / 5.0))}]
  set worst {0.0 0.0 0.0}
  set far 0
  for {set column 0} {$column <= $columns} {incr column} {
    set x [expr {$die_x + $die_width * $column / $columns}]
    for {set row 0} {$row <= $rows} {incr row} {
      set y [expr {$die_y + $die_height * $row / $rows}]
      set nearest 1e30
      foreach bump $bumps {
        lassign $bump net bump_x bump_y
        set nearest [expr {min($nearest, ($x - $bump_x) ** 2 + ($y - $bump_y) ** 2)}]
      }
      set distance [expr {sqrt($nearest)}]
      if {$distance > $pitch + 1e-6} {
        incr far
      }
      if {$distance > [lindex $worst 0]} {
        set worst [list $distance $x $y]
      }
    }
  }
  set points [expr {($columns + 1) * ($rows + 1)}]
  if {$far > 0} {
    lappend wrong [format "%d of %d die points over %s um from a bump, %.1f um at %.1f, %.1f" \
      $far $points $pitch {*}$worst]
  }

  if {[llength $bumps] > 0 && [catch {bump_feed_points $bumps $pad} message]} {
    lappend wrong $message
  }
  if {[llength $wrong] == 0} {
    set farthest [lindex $worst 0]
    pass bumps [format "%d bumps at %s um pitch on straps of their nets, the die within %.1f um" \
      [llength $bumps] $pitch $farthest]
  } else {
    foreach item $wrong {
      puts "     $item"
    }
    fail bumps "[llength $wrong] problems"
  }

  finish
}

# Check the slice's utilization against its target
set target [dict get $settings TARGET_UTILIZATION]
set tolerance [dict get $settings UTILIZATION_TOLERANCE]
set message [format "%.1f%% against %s%% +/- %s" $utilization $target $tolerance]
if {abs($utilization - $target) <= $tolerance} {
  pass utilization $message
} else {
  fail utilization $message
}

# Check keep-outs: no cell within a macro's halo, every macro inside the core, and room for both
# halos between macros
set halo [expr {round([dict get $settings MACRO_HALO] * [$block getDbUnitsPerMicron])}]
set intruders {}
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend intruders "[$macro getName] outside the core"
  }
  foreach cell $cells {
    set cell_box [$cell getBBox]
    if {[$cell_box xMax] > $x0 && [$cell_box xMin] < $x1 &&
        [$cell_box yMax] > $y0 && [$cell_box yMin] < $y1} {
      lappend intruders "[$cell getName] in the halo of [$macro getName]"
    }
  }
  foreach other $macros {
    if {$other == $macro} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box xMax] > $x0 - $halo && [$other_box xMin] < $x1 + $halo &&
        [$other_box yMax] > $y0 - $halo && [$other_box yMin] < $y1 + $halo} {
      lappend intruders "[$other getName] within two halos of [$macro getName]"
    }
  }
}
if {[llength $intruders] == 0} {
  pass keep-out "[llength $macros] macros, halo [dict get $settings MACRO_HALO] um"
} else {
  foreach item [lrange $intruders 0 9] {
    puts "     $item"
  }
  fail keep-out "[llength $intruders] violations"
}

# Check pin sides: footprints west, results east, everything else south, clock and reset in the
# middle fifth of the south edge
set misplaced {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  set name [$bterm getName]
  set expected south
  if {[string match fp_* $name]} {
    set expected west
  } elseif {[string match res_* $name]} {
    set expected east
  }
  set side [pin_side $bterm $die]
  if {$side != $expected} {
    lappend misplaced "$name on the $side side, expected $expected"
  } elseif {$name in {clk rst_n}} {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set offset [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - ([$die xMin] + [$die xMax]) / 2.0)}]
    if {$offset > [$die dx] / 10.0} {
      lappend misplaced [format "%s %.1f um from the middle of the south edge" $name [um $offset]]
    }
  }
}
if {$signal_pins == 0} {
  fail pin-side "no signal pins"
} elseif {[llength $misplaced] == 0} {
  pass pin-side "$signal_pins pins"
} else {
  foreach item [lrange $misplaced 0 9] {
    puts "     $item"
  }
  fail pin-side "[llength $misplaced] pins on the wrong side"
}

# Check macro orientation: each fakeram's pin edge faces a channel at least as wide as a bank
# pair's, and the banks pair up with their pin edges facing each other
proc pin_edge {inst} {
  set box [$inst getBBox]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin_box [$iterm getBBox]
    set sum_x [expr {$sum_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
    incr count
  }
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  set distances [list \
    west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}] \
    south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
  return [lindex [lsort -real -stride 2 -index 1 $distances] 0]
}

proc facing {inst side macros core} {
  set box [$inst getBBox]
  switch $side {
    west { set gap [expr {[$box xMin] - [$core xMin]}] }
    east { set gap [expr {[$core xMax] - [$box xMax]}] }
    south { set gap [expr {[$box yMin] - [$core yMin]}] }
    north { set gap [expr {[$core yMax] - [$box yMax]}] }
  }
  set neighbour NULL
  foreach other $macros {
    if {$other == $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {$side in {west east}} {
      if {[$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} {
        continue
      }
      if {$side == "east"} {
        set distance [expr {[$other_box xMin] - [$box xMax]}]
      } else {
        set distance [expr {[$box xMin] - [$other_box xMax]}]
      }
    } else {
      if {[$other_box xMax] <= [$box xMin] || [$other_box xMin] >= [$box xMax]} {
        continue
      }
      if {$side == "north"} {
        set distance [expr {[$other_box yMin] - [$box yMax]}]
      } else {
        set distance [expr {[$box yMin] - [$other_box yMax]}]
      }
    }
    if {$distance >= 0 && $distance < $gap} {
      set gap $distance
      set neighbour $other
    }
  }
  return [list $gap $neighbour]
}

set opposite {west east east west south north north south}
set channel [dict get $settings BANK_CHANNEL]
set wrong {}
foreach macro $macros {
  set master [[$macro getMaster] getName]
  if {![string match fakeram* $master]} {
    continue
  }
  set side [pin_edge $macro]
  lassign [facing $macro $side $macros $core] gap neighbour
  if {[um $gap] < $channel - 0.01} {
    lappend wrong [format "%s (%s) pins face %s into %.2f um" \
      [$macro getName] [$macro getOrient] $side [um $gap]]
    continue
  }
  if {$master == "fakeram_256x64"} {
    if {$neighbour == "NULL" || [[$neighbour getMaster] getName] != $master ||
        [pin_edge $neighbour] != [dict get $opposite $side]} {
      lappend wrong "[$macro getName] ([$macro getOrient]) has no bank facing it across its channel"
    }
  }
}
if {[llength $macros] == 0} {
  fail orientation "no macros"
} elseif {[llength $wrong] == 0} {
  pass orientation "pin edges face channels of at least $channel um"
} else {
  foreach item $wrong {
    puts "     $item"
  }
  fail orientation "[llength $wrong] macros"
}

# Check routing layers: settings, pins and supply wires within M1 to M6
set top_level [[$tech findLayer M6] getRoutingLevel]
set above {}
foreach key {MAX_ROUTING_LAYER POWER_PIN_LAYER} {
  set layer [$tech findLayer [dict get $settings $key]]
  if {$layer == "NULL" || [$layer getRoutingLevel] > $top_level} {
    lappend above "$key = [dict get $settings $key]"
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend above "pin [$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer != "NULL" && [$layer getRoutingLevel] > $top_level} {
        lappend above "[$net getName] wire on [$layer getName]"
        break
      }
    }
  }
}
if {[llength $above] == 0} {
  pass layers "signals and supply within M1 to M6"
} else {
  foreach item [lrange [lsort -unique $above] 0 9] {
    puts "     $item"
  }
  fail layers "[llength $above] objects above M6"
}

# Check scan: every flop a scan flop, and once stitched, the planned number of chains from
# scan_in to scan_out through every scan flop
set plain {}
set scan_flops {}
foreach inst $cells {
  set name [[$inst getMaster] getName]
  if {[string match SDF* $name]} {
    lappend scan_flops $inst
  } elseif {[string match DFF* $name]} {
    lappend plain [$inst getName]
  }
}

proc single_load_through {net} {
  # Follow buffers, inverters and lockup latches to the next scan input or port
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] == "OUTPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set next NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* $master] && $pin == "SI"} {
        return [list flop $inst]
      }
      if {[regexp {^(BUF|INV|HB|DLL|DHL)} $master] && $pin in {A D}} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal]} {
            set next [$out getNet]
          }
        }
      }
    }
    if {$next == "NULL"} {
      return {}
    }
    set net $next
  }
  return {}
}

# Chains exist once a scan input reaches a scan flop. Until then each SI is tied to its own QN.
set scan_inputs {}
foreach bterm [$block getBTerms] {
  if {[string match scan_in* [$bterm getName]]} {
    lappend scan_inputs $bterm
  }
}
set stitched 0
foreach bterm $scan_inputs {
  if {[lindex [single_load_through [$bterm getNet]] 0] == "flop"} {
    set stitched 1
  }
}
set problems {}
if {[llength $plain] > 0} {
  lappend problems "[llength $plain] flops without scan, first [lindex $plain 0]"
}
if {$stitched} {
  set on_chain [dict create]
  set lengths {}
  foreach bterm $scan_inputs {
    set length 0
    set step [single_load_through [$bterm getNet]]
    while {[lindex $step 0] == "flop"} {
      set flop [lindex $step 1]
      if {[dict exists $on_chain [$flop getName]]} {
        lappend problems "[$flop getName] is reached twice"
        set step {}
        break
      }
      dict set on_chain [$flop getName] 1
      incr length
      set step [single_load_through [[$flop findITerm QN] getNet]]
    }
    if {[lindex $step 0] != "port" || ![string match scan_out* [lindex $step 1]]} {
      lappend problems "chain from [$bterm getName] does not reach a scan output"
    } else {
      lappend lengths $length
    }
  }
  if {[llength $lengths] != [dict get $settings SCAN_CHAINS]} {
    lappend problems "[llength $lengths] chains, expected [dict get $settings SCAN_CHAINS]"
  }
  if {[dict size $on_chain] != [llength $scan_flops]} {
    lappend problems "[expr {[llength $scan_flops] - [dict size $on_chain]}] scan flops on no chain"
  }
  if {[llength $lengths] > 0} {
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    if {$shortest < 0.95 * $longest} {
      lappend problems "chains of $shortest to $longest flops differ by more than 5%"
    }
  }
}
if {[llength $problems] > 0} {
  foreach item $problems {
    puts "     $item"
  }
  fail scan "[llength $problems] problems"
} elseif {$stitched} {
  pass scan "[llength $scan_flops] scan flops on [dict get $settings SCAN_CHAINS] chains"
} else {
  pass scan "[llength $scan_flops] scan flops, chains not stitched yet (not judged)"
}

finish

# Slice floorplan check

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
foreach key {TARGET_UTILIZATION UTILIZATION_TOLERANCE MACRO_HALO BANK_CHANNEL MIN_ROUTING_LAYER
  MAX_ROUTING_LAYER POWER_PIN_LAYER SCAN_CHAINS} {
  if {![dict exists $settings $key]} {
    puts "setting $key is missing"
    exit 1
  }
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

puts "$passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}

# Top pin placement

source $::env(PROJECT_ROOT)/flow/common/procs.tcl
open_stage

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set width [um [$die dx]]
set middle [expr {$width / 2.0}]

# Snap a y coordinate onto the nearest track of the edge layer
set edge_layer [$tech findLayer $::env(IO_PLACER_H)]
set track_y [lsort -integer [[$block findTrackGrid $edge_layer] getGridY]]
proc on_track {y} {
  set first [lindex $::track_y 0]
  set step [expr {[lindex $::track_y 1] - $first}]
  set index [expr {max(0, min([llength $::track_y] - 1, round(double($y - $first) / $step)))}]
  return [lindex $::track_y $index]
}

# Silence the note on each pin moved a fraction of a track onto the die edge
suppress_message PPL 70

# Find the slice pin on a port's net, looking through up to two buffers or inverters
proc slice_pin_near {net depth} {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] == "tlb_slice"} {
      return $iterm
    }
  }
  if {$depth == 0} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    foreach other [$inst getITerms] {
      if {$other != $iterm && [$other getNet] != "NULL" &&
          [[$other getMTerm] getSigType] == "SIGNAL"} {
        set found [slice_pin_near [$other getNet] [expr {$depth - 1}]]
        if {$found != "NULL"} {
          return $found
        }
      }
    }
  }
  return NULL
}

# Number the slices by their names
foreach slice [macros_of tlb_slice] {
  regexp {(\d+)$} [$slice getName] -> index
  set slice_box($index) [$slice getBBox]
}

# Put every footprint pin west and every result pin east at the height of the slice pin that
# it drives or is driven by, so that each port runs straight through its buffer in the strip.
# A slice's scan ports go west at the height of its scan pins: from the south edge, the upper
# slices' scan outputs missed their budget by up to 0.86 ns on the f1a2220 top.
# A port behind top logic goes to its own slice's stretch of the edge.
set aligned 0
set pin_height [um [$edge_layer getWidth]]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match fp_* $name]} {
    set x 0
    set side left
  } elseif {[string match res_* $name]} {
    set x $width
    set side right
  } elseif {[string match scan_* $name]} {
    set x 0
    set side left
  } else {
    continue
  }
  set slice_pin [slice_pin_near [$bterm getNet] 2]
  if {$slice_pin == "NULL" && [string match scan_* $name]} {
    continue
  }
  if {$slice_pin != "NULL"} {
    set box [$slice_pin getBBox]
    set y [um [on_track [expr {([$box yMin] + [$box yMax]) / 2}]]]
    place_pin -pin_name $name -layer $::env(IO_PLACER_H) -location [list $x $y] \
      -pin_size [list 0.2 $pin_height] -force_to_die_boundary
    incr aligned
    continue
  }
  if {![regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
    error "port $name has no slice"
  }
  set index [expr {$bit / [dict get {fp_data 64 res_data 212} $bus]}]
  if {![info exists slice_box($index)]} {
    set index $bit
  }
  lappend behind_logic($side,$index) $name
}
puts "flow: aligned $aligned footprint, result and slice scan pins with their slices"
foreach key [lsort [array names behind_logic]] {
  lassign [split $key ,] side index
  set box $slice_box($index)
  set_io_pin_constraint -region [format "%s:%.2f-%.2f" $side [um [$box yMin]] [um [$box yMax]]] \
    -pin_names $behind_logic($key)
  puts "flow: [llength $behind_logic($key)] $side pins behind top logic kept beside slice $index"
}

# Put the clocks and resets in the middle of the south edge
set pitch 2.016
set x [expr {$middle - 1.5 * $pitch}]
foreach name {clk ctl_clk rst_n axil_aresetn} {
  place_pin -pin_name $name -layer $::env(IO_PLACER_V) -location [list $x 0] -pin_size {0.024 0.2} \
    -force_to_die_boundary
  set x [expr {$x + $pitch}]
}

# Group the other interfaces along the south edge: test west, L2 in the middle, control east
proc ordered_ports {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_name $port]
  }
  return [lsort -dictionary $names]
}
set test_ports [ordered_ports {tck tms tdi tdo trst_n}]
foreach name [ordered_ports scan_*] {
  if {[[$block findBTerm $name] getFirstPinPlacementStatus] eq "NONE"} {
    lappend test_ports $name
  }
}
set_io_pin_constraint -region [format "bottom:1-%.1f" [expr {$middle - 60}]] -pin_names $test_ports
set_io_pin_constraint -region [format "bottom:%.1f-%.1f" [expr {$middle - 58}] [expr {$middle - 5}]] \
  -pin_names [ordered_ports l2_*]
set_io_pin_constraint -region [format "bottom:%.1f-%.1f" [expr {$middle + 5}] [expr {$width - 1}]] \
  -pin_names [ordered_ports axil_*]

place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) -min_distance 2 \
  -min_distance_in_tracks

save_stage

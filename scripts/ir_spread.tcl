# Top-level static drop with each slice's current spread over its supply pins
#
# Own check, run in openroad after a sign-off run of both levels. Sign-off's ir check hands each
# slice's whole current (its 60 mW) to the centre of each of the slice's M6 pin shapes, so that
# on top-signoff-6 the current of a slice entered the top's grid through the one M7 strap pair
# that crosses those centres (x = 132.534 um, 19.5 mA in a single M6-M7 via array) and the drop
# peaked there. A slice draws its current over the whole width of its M6 straps. This check cuts
# each M6 pin shape of the slice into pieces of SPREAD_PIECE_UM, one under each crossing of the
# top's M7 straps, in a scratch copy of the database, and solves the grid again with the same
# cells' power, the same slice power and the same bumps.
#
# Inputs (environment):
#   CHECK_NET       the supply net to solve, VDD or VSS (one a session: a second solve in the same
#                   session crashed the solver)
#   CHECK_DB        the top's routed database
#   CHECK_POWER     per-instance power of the top (sign-off's power/instances.tsv)
#   CHECK_SLICE_MW  the slice's own power in mW (sign-off's power figure of the slice)
#   CHECK_SOURCES   the bump map's sign-off sources (bump_sources.toml)
#   CHECK_LIMIT_PCT the top's share of the drop, in percent of the supply
#   CHECK_VOLTS     the supply
#   CHECK_OUT       folder for the voltage and current maps
#   SPREAD_PIECE_UM length of a pin piece; 0 keeps the shapes whole (sign-off's model)
#
# Layer resistances are the platform's (setRC.tcl): the sheet resistance of a layer is its
# resistance per um at the layer's minimum width. M8 and M9, which the platform leaves out, take
# M7's sheet resistance and V8's cut resistance.

proc fail {message} {
  puts "FAIL ir-spread: $message"
  exit 1
}

foreach name {CHECK_NET CHECK_DB CHECK_POWER CHECK_SLICE_MW CHECK_SOURCES CHECK_LIMIT_PCT CHECK_VOLTS CHECK_OUT SPREAD_PIECE_UM} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach name {CHECK_DB CHECK_POWER CHECK_SOURCES} {
  if {![file exists $::env($name)]} {
    fail "$::env($name) is missing"
  }
}
file mkdir $::env(CHECK_OUT)

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Sheet and cut resistances from the platform's wire model
set per_um {M1 7.04175E-02 M2 4.62311E-02 M3 3.63251E-02 M4 2.03083E-02 M5 1.93005E-02
  M6 1.18619E-02 M7 1.25311E-02 M8 1.25311E-02 M9 1.25311E-02}
set per_cut {V1 1.72E-02 V2 1.72E-02 V3 1.72E-02 V4 1.18E-02 V5 1.18E-02 V6 8.20E-03
  V7 8.20E-03 V8 6.30E-03 V9 6.30E-03}
set sheet [dict create]
dict for {name kohm} $per_um {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    fail "layer $name is missing"
  }
  # M8 and M9 take M7's sheet resistance, at M7's width
  set width_layer [expr {$name in {M8 M9} ? [$tech findLayer M7] : $layer}]
  set width [expr {double([$width_layer getWidth]) / $dbu}]
  $layer setResistance [expr {$kohm * 1000.0 * $width}]
  dict set sheet $name [$layer getResistance]
}
puts "ir-spread: sheet resistances (ohm a square) $sheet"
dict for {name kohm} $per_cut {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    fail "layer $name is missing"
  }
  $layer setResistance [expr {$kohm * 1000.0}]
}

# Each instance's power: the top's cells from the table, the slices at their own run's power
set power [dict create]
set handle [open $::env(CHECK_POWER)]
gets $handle header
if {[lindex [split $header \t] 0] ne "instance" || [lindex [split $header \t] end] ne "total_w"} {
  fail "$::env(CHECK_POWER): unexpected header '$header'"
}
set line_number 1
while {[gets $handle line] >= 0} {
  incr line_number
  set fields [split $line \t]
  if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
    fail "$::env(CHECK_POWER) line $line_number cannot be read: '$line'"
  }
  dict set power [lindex $fields 0] [lindex $fields 5]
}
close $handle
set slice_w [expr {$::env(CHECK_SLICE_MW) / 1000.0}]
set slices 0
set total 0.0
set matched 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[[$inst getMaster] getName] eq "tlb_slice"} {
    set watts $slice_w
    incr slices
  } elseif {[dict exists $power $name]} {
    set watts [dict get $power $name]
    incr matched
  } else {
    continue
  }
  psm::set_inst_power $inst [sta::parse_scene_or_default {}] $watts
  set total [expr {$total + $watts}]
}
if {$slices != 8} {
  fail "$slices slice instances found, 8 expected"
}
if {$matched == 0} {
  fail "no instance of the power table was found in the database"
}
puts "ir-spread: [format %.1f [expr {$total * 1000}]] mW on $matched cells and $slices slices"

# Cut the slice's supply pin shapes on M6 into pieces
set piece [expr {round($::env(SPREAD_PIECE_UM) * $dbu)}]
set master [[ord::get_db] findMaster tlb_slice]
set cut 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    set boxes {}
    foreach box [$mpin getGeometry] {
      lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {$piece <= 0} {
      continue
    }
    foreach box [$mpin getGeometry] {
      odb::dbBox_destroy $box
    }
    foreach box $boxes {
      lassign $box layer x0 y0 x1 y1
      if {[$layer getName] ne "M6" || $x1 - $x0 <= $piece} {
        odb::dbBox_create $mpin $layer $x0 $y0 $x1 $y1
        continue
      }
      for {set x $x0} {$x < $x1} {incr x $piece} {
        odb::dbBox_create $mpin $layer $x $y0 [expr {min($x + $piece, $x1)}] $y1
        incr cut
      }
    }
  }
}
puts "ir-spread: slice supply pins in $cut pieces of $::env(SPREAD_PIECE_UM) um"

# The bumps: each source point of the sign-off map as a 1.8 um square on its layer
set sources [dict create VDD {} VSS {}]
set handle [open $::env(CHECK_SOURCES)]
set net ""
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*sources\.(\w+)\s*=} $line -> found]} {
    set net $found
    if {![dict exists $sources $net]} {
      fail "$::env(CHECK_SOURCES): unknown net $net"
    }
  }
  foreach {all layer x y} [regexp -all -inline {\[\s*"(\w+)"\s*,\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\]} $line] {
    if {$net eq ""} {
      fail "$::env(CHECK_SOURCES): a source outside a net's list"
    }
    dict lappend sources $net [list $layer $x $y]
  }
}
close $handle

set volts $::env(CHECK_VOLTS)
set worst_pct 0.0
set net_name $::env(CHECK_NET)
if {$net_name ni {VDD VSS}} {
  fail "CHECK_NET is $net_name, not VDD or VSS"
}
set points [dict get $sources $net_name]
if {[llength $points] == 0} {
  fail "no source for $net_name"
}
set net [$block findNet $net_name]
if {$net eq "NULL"} {
  fail "net $net_name is missing"
}
set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0
# The net's own pins become plain wires, and the bumps its only pins
set wire [odb::dbSWire_create $net ROUTED]
foreach bterm [$net getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $bpin
  }
}
set bterm [lindex [$net getBTerms] 0]
if {$bterm eq ""} {
  set bterm [odb::dbBTerm_create $net ir_spread_source]
}
set bpin [odb::dbBPin_create $bterm]
set half [expr {round(0.9 * $dbu)}]
foreach point $points {
  lassign $point layer x y
  set cx [expr {round($x * $dbu)}]
  set cy [expr {round($y * $dbu)}]
  odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$cx - $half}] [expr {$cy - $half}] \
    [expr {$cx + $half}] [expr {$cy + $half}]
}
$bpin setPlacementStatus FIRM
set voltage_file $::env(CHECK_OUT)/$net_name.voltage.csv
analyze_power_grid -net $net_name -voltage_file $voltage_file -enable_em \
  -em_outfile $::env(CHECK_OUT)/$net_name.current.csv

# The worst node from the voltage map
set handle [open $voltage_file]
set worst 0.0
set where ""
set nodes 0
set line_number 0
while {[gets $handle line] >= 0} {
  incr line_number
  set fields [split $line ,]
  if {$line_number == 1 && [lindex $fields end] eq "Voltage"} {
    continue
  }
  if {[llength $fields] != 6 || ![string is double -strict [lindex $fields end]]} {
    fail "$voltage_file line $line_number cannot be read: '$line'"
  }
  incr nodes
  set v [lindex $fields end]
  set drop [expr {$net_name eq "VDD" ? $volts - $v : $v}]
  if {$drop > $worst} {
    set worst $drop
    set where [lrange $fields 0 end-1]
  }
}
close $handle
if {$nodes == 0} {
  fail "$voltage_file has no node"
}
set pct [expr {100.0 * $worst / $volts}]
set worst_pct [expr {max($worst_pct, $pct)}]
puts [format "ir-spread: %s worst drop %.2f mV (%.3f%%) at %s, %d nodes" $net_name \
  [expr {$worst * 1000}] $pct $where $nodes]

if {$worst_pct > $::env(CHECK_LIMIT_PCT)} {
  puts [format "FAIL ir-spread: %s worst drop %.3f%% over the limit of %s%%" $net_name $worst_pct $::env(CHECK_LIMIT_PCT)]
  exit 1
}
puts [format "PASS ir-spread: %s worst drop %.3f%% within %s%%" $net_name $worst_pct $::env(CHECK_LIMIT_PCT)]
exit 0

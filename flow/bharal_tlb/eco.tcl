# Top ECO on the routed database
#
# The top's hold repair runs before routing, on the slice views of its day. top-signoff-6
# (top-route-6) then missed hold at the input ports by up to 18.3 ps (scan_in[3] into slice 0 at
# SS, fp_data[50] into slice 0 at FF), and the slice views change whenever the slice is routed
# again. This stage times the routed top on its extracted wires and the current slice views,
# repairs hold with delay cells and setup with Vt swaps, places only the new cells, and routes
# only the nets that changed.

source $::env(PROJECT_ROOT)/flow/common/procs.tcl
source $::env(PROJECT_ROOT)/flow/bharal_tlb/eco_route.tcl
source $::env(PROJECT_ROOT)/flow/bharal_tlb/route_markers.tcl

# Time the functional mode, as sign-off does: the flow's own mode also times the scan paths at
# the core clock, where they miss setup and would bar every hold buffer on the scan inputs
set ::env(SIGNOFF_MODE) func
open_stage both 1
set block [ord::get_db_block]

# Extract in a session of its own: extract_parasitics drops the router's patches from the
# database that it runs on (slice-signoff-5)
set spef $::env(BUILD_DIR)/eco.spef
set extract [open $::env(BUILD_DIR)/eco_extract.tcl w]
puts $extract "read_db $::env(STAGE_IN)"
puts $extract "extract_parasitics -ext_model_file $::env(RCX_RULES)"
puts $extract "write_spef $spef"
close $extract
exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
  $::env(BUILD_DIR)/eco_extract.tcl >@ stdout 2>@ stderr
read_spef -corner slow $spef
read_spef -corner fast $spef

puts "flow: before the ECO"
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay min -corner slow -fields {slew cap}
report_checks -path_delay min -corner fast -fields {slew cap}

# Vt swaps share the layout of the cell, so no wire moves
proc flavor {inst suffix} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $name -> stem current]} {
    return 0
  }
  if {$current eq $suffix} {
    return 0
  }
  set master [[ord::get_db] findMaster $stem$suffix]
  if {$master eq "NULL"} {
    return 0
  }
  $inst swapMaster $master
  return 1
}

proc path_cells {path} {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst ne "NULL" && ![[$inst getMaster] isBlock] && ![[$inst getMaster] isSequential]} {
      lappend cells $inst
    }
  }
  return [lsort -unique $cells]
}

# Setup: the cells of each path under the margin to SLVT
set margin $::env(ECO_MARGIN_PS)
set swapped 0
for {set round 0} {$round < 20} {incr round} {
  set changed 0
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 50 -slack_max $margin] {
    foreach inst [path_cells $path] {
      incr changed [flavor $inst SL]
    }
  }
  incr swapped $changed
  if {$changed == 0} {
    break
  }
}
puts "flow: $swapped cells swapped to SLVT for setup"

# Every net's pins and every cell's place and master before the ECO, so that the nets that the
# edits below touch can be found and routed again
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [net_signature $net]
  }
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] \
    [$inst getPlacementStatus]]
}

# From here the global router follows every edit
global_route -start_incremental

# Clock leaves: the clock stage's leaf rules on the built tree. On top-route-6 the leaf buffer of
# eight u_tap/status_shift_q registers (x 27.6 to 32.8 um, y 221 to 226 um) stood at (83.6, 316.2)
# and their clock pins read 103.3 ps of slew at TT against 60 (top-signoff-6).
source $::env(PROJECT_ROOT)/flow/common/clock_leaves.tcl
split_clock_leaves $::env(CTS_LEAF_SPAN_UM)

# Clock leaves that the tree builder did not make, which split_clock_leaves leaves alone: the
# resizer's wire buffers on tck, and the netlist's own inverter for the falling-edge TAP registers.
# On top-route-14 (top-signoff-14, TT) 21 u_tap/status_shift_q clock pins read 74.7 to 104.5 ps
# of slew against 60: u_tap/wire12522 and wire12523 (BUFx16f) stood in the channel under
# u_slice3 (y = 323.5 um) and drove 9 and 7 registers in the channel above it (y = 411 to 415 um)
# over 124 and 128 um, and wire12521 stood at x = 110.9 um, 70 to 108 um from its 5 registers; and
# 9 pins behind u_tap/_0713_ (INVx1, 9 registers within 28 um) read 61.1 to 61.7 ps. A buffer
# whose farthest register lies more than half the leaf span from it moves to its registers' mean
# (the placer then legalises it) where that at least halves the distance to the farthest one
# (u_tap/wire12519, whose registers lie on both sides of u_slice3 at 50.5 ps at most, stays),
# and an inverter of strength 1 or 2 that drives more than 4 clock pins takes strength 3 of its
# flavour.
proc mend_other_clock_leaves {span_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set span [expr {$span_um * $dbu}]
  set moved 0
  set sized 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set driver ""
    set points {}
    set clock_leaf 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        continue
      }
      set inst [$iterm getInst]
      if {![[$inst getMaster] isSequential] || [[$iterm getMTerm] getName] ne "CLK"} {
        set clock_leaf 0
        break
      }
      lassign [$iterm getAvgXY] - x y
      lappend points [list $x $y]
    }
    if {!$clock_leaf || $driver eq "" || [llength $points] < 2 || [llength [$net getBTerms]] > 0} {
      continue
    }
    set cell [$driver getInst]
    set master [$cell getMaster]
    if {[string match clkbuf_* [$cell getName]]} {
      continue
    }
    if {[regexp {^INVx([12])_(ASAP7_75t_[A-Z]+)$} [$master getName]] && [llength $points] > 4} {
      regexp {^INVx[12]_(ASAP7_75t_[A-Z]+)$} [$master getName] - flavour
      set bigger [[ord::get_db] findMaster INVx3_$flavour]
      if {$bigger eq "NULL"} {
        error "no INVx3_$flavour for [$cell getName]"
      }
      puts "flow: clock leaf [$net getName]: [$cell getName] [$master getName] to INVx3_$flavour ([llength $points] registers)"
      $cell swapMaster $bigger
      incr sized
      continue
    }
    if {![string match BUF* [$master getName]]} {
      continue
    }
    lassign [[$driver getInst] getLocation] bx by
    set mx [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 0}]] / [llength $points]}]
    set my [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 1}]] / [llength $points]}]
    set from_buffer 0
    set from_mean 0
    foreach p $points {
      lassign $p x y
      set from_buffer [expr {max($from_buffer, abs($x - $bx) + abs($y - $by))}]
      set from_mean [expr {max($from_mean, abs($x - $mx) + abs($y - $my))}]
    }
    if {$from_buffer <= $span / 2 || $from_mean > $from_buffer / 2} {
      continue
    }
    set x [expr {int($mx) - [$master getWidth] / 2}]
    set y [expr {int($my) - [$master getHeight] / 2}]
    puts [format "flow: clock leaf %s: %s moves from (%.1f, %.1f) to (%.1f, %.1f), farthest register %.1f um then %.1f" \
      [$net getName] [$cell getName] [expr {double($bx) / $dbu}] [expr {double($by) / $dbu}] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {$from_buffer / $dbu}] [expr {$from_mean / $dbu}]]
    $cell setLocation $x $y
    incr moved
  }
  puts "flow: $moved clock leaf buffers moved among their registers, $sized clock leaf inverters sized up"
  return [expr {$moved + $sized}]
}
mend_other_clock_leaves $::env(CTS_LEAF_SPAN_UM)

# Port registers whose clock comes early by more than the port-skew limit less a margin get delay
# buffers ahead of their clock pin (flow/bharal_tlb/port_registers.tcl). On top-route-6
# u_bus_stage3/bc_vol_out[2] was clocked 69.8 ps before the mean arrival of the port registers at
# SS, against 47.2 ps (top-signoff-6).
source $::env(PROJECT_ROOT)/flow/bharal_tlb/port_registers.tcl
delay_early_port_registers clk eco_clock_delay

# The test controls to SLVT: from the test control flops to the slices' scan enable, flat timing
# of top-route-5 read 951.4 ps against the 886.1 ps that the 943 ps bound leaves (check-flat-5,
# jtag mode at SS). The slice views count the slices' clock latency against it, so the flow does
# not see the miss. The flops' first gates and every buffer and inverter after them swap.
set controls 0
set pending {}
foreach inst [$block getInsts] {
  if {[string match {u_tap/test_mode*} [$inst getName]] || [string match {u_tap/scan_en*} [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend pending [list [$iterm getNet] 0]
      }
    }
  }
}
set seen [dict create]
while {[llength $pending] > 0} {
  lassign [lindex $pending 0] net depth
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [dict exists $seen [$inst getName]]} {
      continue
    }
    if {$depth > 0 && ![regexp {^(BUF|INV)} [$master getName]]} {
      continue
    }
    dict set seen [$inst getName] 1
    incr controls [flavor $inst SL]
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend pending [list [$out getNet] [expr {$depth + 1}]]
      }
    }
  }
}
puts "flow: $controls cells from the test control register swapped to SLVT"

# Hold: delay cells, within the setup that each path has left. The inputs' budgets count from the
# register nearest the mean clock arrival, which this session picks over both corners and sign-off
# at each corner alone: on top-route-6 the slow corner's reference here stood 21.2 ps later than
# sign-off's (745.1 ps against 723.9 ps, early), so that scan_in[3] into slice 0 read +2.9 ps of
# hold here and -18.3 ps at sign-off, and flat timing of the unit, whose slices are timed through
# their derated clock trees, read -52.6 ps (check-flat-6). The inputs of the core clock are
# therefore held to an earlier arrival by INPUT_HOLD_PS (flow/bharal_tlb/input_hold.tcl), as in the
# repair stages before routing.
source $::env(PROJECT_ROOT)/flow/bharal_tlb/input_hold.tcl
hold_inputs_early
unset_dont_use [get_lib_cells */HB*xp67*]
if {[catch {repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS) -max_buffer_percent 5} message]} {
  puts "flow: hold repair stopped: $message"
}
set_dont_use [get_lib_cells */HB*xp67*]

# Endpoints that the repair left under zero hold slack get a delay cell ahead of their pin,
# while setup there keeps ECO_MARGIN_PS. On top-route-8 the repair stopped at -20.2 ps here
# (RSZ-0064, 113 cells for 331 endpoints) with the l2_rsp_data inputs into
# u_broadcast/response_data_q unrepaired, whose setup slack at SS was 145.9 ps, and sign-off read
# them at -5.4 ps (SS) to -8.2 ps (FF) (top-signoff-8).
#
# Each delay cell is charged its delay at SS against the setup slack: HB2xp67 added 73.6 to 74.1 ps
# ahead of the response_data_q registers (top-signoff-14), where 30 ps had been allowed, and left
# 59 of them under zero setup slack, down to -50.0 ps (u_broadcast/response_data_q[152]); at FF it
# added about 27 ps, and 20 of those endpoints would have missed hold by up to 3.4 ps without it
# (diagnostic timing of top-route-14's final database with sign-off's extracted wires). Where
# setup leaves less room than HB2xp67 takes, a BUFx2 serves (about 45 ps at SS and 10 ps at FF).
set delay_cells {HB2xp67_ASAP7_75t_R 80 BUFx2_ASAP7_75t_R 50}
foreach {cell_name allowance} $delay_cells {
  if {[[ord::get_db] findMaster $cell_name] eq "NULL"} {
    error "no cell $cell_name"
  }
}
# The endpoints are read as register data pins and their slack, not as path ends: on
# top-route-17, find_timing_paths after the first round's edits gave path ends whose properties
# aborted OpenSTA (sta::Properties::getProperty, an edge index out of range).
proc hold_failing_pins {} {
  set failing {}
  foreach pin [all_registers -data_pins] {
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack] && $slack <= 0} {
      lappend failing $pin
    }
  }
  return $failing
}
set hold_cells 0
for {set round 0} {$round < 3} {incr round} {
  set endpoints {}
  foreach pin [hold_failing_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst eq "NULL" || ![[$inst getMaster] isSequential]} {
      continue
    }
    set room [expr {[get_property $pin slack_max] - $::env(ECO_MARGIN_PS)}]
    set chosen ""
    foreach {cell_name allowance} $delay_cells {
      if {$room >= $allowance} {
        set chosen $cell_name
        break
      }
    }
    if {$chosen eq ""} {
      continue
    }
    dict set endpoints [get_full_name $pin] [list $inst [$inst findITerm [get_property $pin lib_pin_name]] $chosen]
  }
  if {[dict size $endpoints] == 0} {
    break
  }
  set kinds [dict create]
  dict for {name item} $endpoints {
    lassign $item inst iterm chosen
    dict incr kinds $chosen
    set delay_master [[ord::get_db] findMaster $chosen]
    set net [$iterm getNet]
    lassign [$inst getLocation] x y
    set cell [odb::dbInst_create $block $delay_master eco_hold_$hold_cells]
    set cell_net [odb::dbNet_create $block eco_hold_net_$hold_cells]
    [$cell findITerm A] connect $net
    [$cell findITerm Y] connect $cell_net
    $iterm disconnect
    $iterm connect $cell_net
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    incr hold_cells
  }
  puts "flow: round $round, [dict size $endpoints] endpoints under zero hold slack given a delay cell ($kinds)"
}
global_connect
puts "flow: $hold_cells delay cells ahead of endpoints"
report_worst_slack -min

# Place the new and moved cells on free sites while every other cell stays put
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    incr added
    continue
  }
  lassign [dict get $cells_before $name] location master status
  if {$location eq [$inst getLocation] && $master eq [[$inst getMaster] getName] && $status ne "NONE"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus [lindex [dict get $cells_before $name] 2]
  }
}
check_placement -verbose

# Nets whose pins changed, or whose cells moved, lose their wires and are routed again
set moved [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [lindex [dict get $cells_before $name] 0] ne [$inst getLocation]} {
    dict set moved $name 1
    continue
  }
  # A cell of another size, not only another Vt, has other pins
  regsub {_ASAP7_75t_[A-Z]+$} [lindex [dict get $cells_before $name] 1] {} size_before
  regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] {} size_now
  if {$size_before ne $size_now} {
    dict set moved $name 1
  }
}
set reroute 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set changed [expr {![dict exists $nets_before [$net getName]] ||
    [dict get $nets_before [$net getName]] ne [net_signature $net]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      if {[dict exists $moved [[$iterm getInst] getName]]} {
        set changed 1
        break
      }
    }
  }
  if {$changed} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr reroute
  }
}
# The signal nets of the cells beside each new or moved cell lose their wires too, so that the
# router can reach their pins again: the first ECO on top-route-6 stopped with DRT-1231 on
# u_broadcast/response_data_q[110]/SI, a pin beside the new hold cells
set near 0
set reach_x [expr {round(0.5 * [$block getDbUnitsPerMicron])}]
set reach_y [expr {round(0.3 * [$block getDbUnitsPerMicron])}]
set boxes {}
foreach name [dict keys $moved] {
  set box [[$block findInst $name] getBBox]
  lappend boxes [list [expr {[$box xMin] - $reach_x}] [expr {[$box yMin] - $reach_y}] \
    [expr {[$box xMax] + $reach_x}] [expr {[$box yMax] + $reach_y}]]
}
set grid [dict create]
set cell_um [expr {10 * [$block getDbUnitsPerMicron]}]
foreach b $boxes {
  lassign $b x0 y0 x1 y1
  for {set gx [expr {$x0 / $cell_um}]} {$gx <= $x1 / $cell_um} {incr gx} {
    for {set gy [expr {$y0 / $cell_um}]} {$gy <= $y1 / $cell_um} {incr gy} {
      dict lappend grid "$gx,$gy" $b
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [dict exists $moved [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set key "[expr {[$box xMin] / $cell_um}],[expr {[$box yMin] / $cell_um}]"
  if {![dict exists $grid $key]} {
    continue
  }
  set hit 0
  foreach b [dict get $grid $key] {
    lassign $b x0 y0 x1 y1
    if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
      set hit 1
      break
    }
  }
  if {!$hit} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    odb::dbWire_destroy [$net getWire]
    incr near
  }
}
puts "flow: $added cells added, [dict size $moved] placed anew, $reroute nets to route again, and $near nets of the cells beside them"
global_route -end_incremental
# Nets that the incremental route sent round the column get corridors (route_markers.tcl)
straighten_incremental_detours

# The signal nets in the markers that the droute stage left lose their wires and keep their
# guides, so that a net with a corridor keeps it; one on M7 over a slice moves to an M7 column of
# its own first (route_markers.tcl)
set moved [reguide_marker_nets $block $::env(BUILD_DIR)/route_drc.rpt]
puts "flow: $moved nets in the droute stage's markers given an M7 column of their own"
set left [drop_marker_wires $block $::env(BUILD_DIR)/route_drc.rpt]
puts "flow: $left nets in and beside the droute stage's markers lose their wires"

# Detailed route in rounds (eco_route.tcl): DRT-1231 on a pin beside a new cell (the first ECO on
# top-route-6 stopped so on u_broadcast/response_data_q[110]/SI) takes that pin's net's wires too
# and routes again, and markers left take their nets' wires and send the router round again
# (route_markers.tcl). One round in a session of its own follows the stage's own route, no more:
# top-route-18's eco stage ended its first round at 4 markers 2 h 26 min after it began, and its
# second, in a session of its own, 3 h 22 min later at 4 markers again, all on one net (net6849,
# which its corridor had left without a guide below M7 at its driver); its third began again at
# 248 markers after its first pass. Markers left go to the hold_trim stage, which gives their nets
# corridors (marker_corridors.tcl) and routes them with its own changes.
set markers [route_clean $block eco $::env(BUILD_DIR)/eco_drc.rpt 1]
puts "flow: $markers router markers left"
# The stage's output, or the last routing round's (route_markers.tcl)
finish_routed_stage

# Global placement of the top
#
# As the common stage, but the registers of the channel stages are first set down in the channel
# below the slice pair that they serve. Left to the placer, u_bus_stage3 came to rest two slices
# south of slices 6 and 7 in the layout of 250cef9, and its nets detoured (global route -472 ps into
# u_slice7/bc_data). Placement regions failed: the channel alone made global placement diverge
# (GPL-0305), and regions reaching into the slices left 1,912 other cells inside them (DPL-0034).
# The registers are held FIRM while the rest is placed round them, then set free for repair and
# legalization.

source $::env(PROJECT_ROOT)/flow/common/procs.tcl
open_stage
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Module, and the slice whose south channel holds its registers (the architecture's floorplan:
# bus registers north of slices 1, 3 and 5; return registers with them)
set channel_stages {
  u_bus_stage1 2  u_return_stage1 2
  u_bus_stage2 4  u_return_stage2 4
  u_bus_stage3 6  u_return_stage3 6
}

# Pins of slices reached from an instance through at most three standard cells, both ways
proc slice_pins_near {inst} {
  set found {}
  set seen [dict create [$inst getName] 1]
  set frontier [list $inst]
  for {set depth 0} {$depth < 3 && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach cell $frontier {
      foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {$net == "NULL" || [[$iterm getMTerm] getSigType] eq "CLOCK"
            || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 40} {
          continue
        }
        foreach other [$net getITerms] {
          set owner [$other getInst]
          if {[dict exists $seen [$owner getName]]} {
            continue
          }
          dict set seen [$owner getName] 1
          if {[[$owner getMaster] isBlock]} {
            lappend found $other
          } else {
            lappend next $owner
          }
        }
      }
    }
    set frontier $next
  }
  return $found
}

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set fixed_total 0
foreach {module slice_index} $channel_stages {
  set slice [$block findInst u_slice$slice_index]
  if {$slice == "NULL"} {
    error "no slice u_slice$slice_index"
  }
  set channel_top [[$slice getBBox] yMin]
  set channel_bottom [expr {$channel_top - round($::env(CHANNEL) * $dbu)}]

  # Rows of the channel, and the fixed cells (taps) in each
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $channel_bottom && [$box yMax] <= $channel_top} {
      lappend rows $row
    }
  }
  if {[llength $rows] == 0} {
    error "$module: no rows in the channel below u_slice$slice_index"
  }

  # The module's registers and the x that their slice pins call for
  set registers {}
  set unguided 0
  foreach inst [$block getInsts] {
    if {![string match $module/* [$inst getName]] || ![[$inst getMaster] isSequential]} {
      continue
    }
    set xs {}
    foreach iterm [slice_pins_near $inst] {
      lassign [$iterm getAvgXY] ok x y
      if {$ok} {
        lappend xs $x
      }
    }
    if {[llength $xs] == 0} {
      # Such a register (the reset's own, say) goes to the middle of the die
      incr unguided
      set mean [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2.0}]
    } else {
      set mean [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
    }
    lappend registers [list $inst $mean]
  }
  if {[llength $registers] == 0} {
    error "$module: no registers"
  }
  set registers [lsort -real -index 1 $registers]

  # Occupied spans in each row: the row's fixed cells
  set cursor {}
  set blocked {}
  foreach row $rows {
    set spans {}
    set box [$row getBBox]
    foreach inst [$block getInsts] {
      if {![$inst isFixed] || [[$inst getMaster] isBlock]} {
        continue
      }
      set ibox [$inst getBBox]
      if {[$ibox yMin] < [$box yMax] && [$ibox yMax] > [$box yMin]} {
        lappend spans [list [$ibox xMin] [$ibox xMax]]
      }
    }
    lappend blocked $spans
    lappend cursor [$box xMin]
  }

  # Greedy: each register, in order of x, goes to the row where it lands nearest its target, at a
  # free span with one register's width left empty after it for its inverter and buffers
  foreach item $registers {
    lassign $item inst target
    set width [[$inst getMaster] getWidth]
    set best -1
    set best_x 0
    set best_cost 1e30
    for {set r 0} {$r < [llength $rows]} {incr r} {
      set row [lindex $rows $r]
      set box [$row getBBox]
      set x [expr {max([lindex $cursor $r], round(($target - $width / 2.0) / $site_width) * $site_width)}]
      set x [expr {[$box xMin] + (($x - [$box xMin] + $site_width - 1) / $site_width) * $site_width}]
      # Step past fixed cells
      set moved 1
      while {$moved} {
        set moved 0
        foreach span [lindex $blocked $r] {
          lassign $span lo hi
          if {$x < $hi && $x + $width > $lo} {
            set x [expr {[$box xMin] + (($hi - [$box xMin] + $site_width - 1) / $site_width) * $site_width}]
            set moved 1
          }
        }
      }
      if {$x + $width > [$box xMax]} {
        continue
      }
      set cost [expr {abs($x + $width / 2.0 - $target)}]
      if {$cost < $best_cost} {
        set best $r
        set best_x $x
        set best_cost $cost
      }
    }
    if {$best < 0} {
      error "$module: no room for [$inst getName] in the channel below u_slice$slice_index"
    }
    set row [lindex $rows $best]
    $inst setOrient [$row getOrient]
    $inst setLocation $best_x [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    lset cursor $best [expr {$best_x + 2 * $width}]
    incr fixed_total
  }
  set xs [lmap item $registers {lindex $item 1}]
  puts [format "flow: %-16s %3d registers (%d reaching no slice pin) below u_slice%d, targets x %.1f..%.1f um" \
    $module [llength $registers] $unguided $slice_index [expr {[lindex $xs 0] / $dbu}] [expr {[lindex $xs end] / $dbu}]]
}
puts "flow: $fixed_total channel-stage registers held for global placement"

# Drop synthesis buffers and buffer every port
remove_buffers
buffer_ports

# Place for timing. The top's density and stopping point are its own, not the level's
# PLACE_DENSITY. At 0.60, run to the placer's default overflow of 0.10, the last 27 iterations
# took the half-perimeter wire from 387,000 to 485,000 um for overflow 0.18 to 0.10 (release-try-3,
# whose top then routed 28% longer and missed setup by 96.6 ps); top-route-8 had the same climb
# stopped by the placer's divergence check and kept its iteration at overflow 0.160 (386,830 um).
# On release-try-3's own inputs (gplace-density-1): 0.60 stopped at 0.16 gave 397,036 um and a
# CUGR overflow of 37; at 0.20, 386,803 um and 99; 0.70 to the default ended on a divergence
# revert at 0.193 (378,484 um, overflow 6); 0.70 stopped at 0.20, 379,327 um and 13 (31 on
# top-route-8's inputs). The fixed stop does not rest on the divergence check, and the detailed
# placer legalizes what is left (HPWL within 0.4%).
set top_density  0.70
set top_overflow 0.20
global_placement -timing_driven -density $top_density -overflow $top_overflow -pad_left 1 -pad_right 1

# Set the channel registers free again
foreach {module slice_index} $channel_stages {
  foreach inst [$block getInsts] {
    if {[string match $module/* [$inst getName]] && [$inst getPlacementStatus] eq "FIRM"} {
      $inst setPlacementStatus PLACED
    }
  }
}
estimate_parasitics -placement

# Repair slew, capacitance and fanout
repair_design
estimate_parasitics -placement

# Size and buffer the setup paths, so that placed slack shows the logic and not a weak driver
repair_timing -setup
estimate_parasitics -placement

# Measure utilization: cells with taps, plus macros, over the core
set used [utilization]
puts [format "flow: utilization %.1f%% (cells %.1f um2, macros %.1f um2, core %.1f um2)" \
  [dict get $used percent] [dict get $used cells] [dict get $used macros] [dict get $used core]]
report_worst_slack -max
report_tns

save_stage

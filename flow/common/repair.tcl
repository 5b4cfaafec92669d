# Timing repair after the clock tree

source $::env(PROJECT_ROOT)/flow/common/procs.tcl
open_stage both 1

# Clock-gate enables fed from an input port take the port's first buffer. A gate's clock arrives
# ahead of the registers' latency, from which the port's budget counts, and the placement's slew
# repair hangs the gates' enable logic at the end of the port's buffer chain: on the slice of
# cd61f39 (slice-signoff-3) rst_n reached four replay-slot gates through four buffers and missed
# setup by 5.9 ps at SS, where the timing repairs had left it (-9.7 ps at global route). Each
# such enable input moves to a buffer of its own, driven from the port's first buffer and placed
# among its loads.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc feed_gate_enables_early {buffer_cell} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_cell]
  if {$master eq "NULL"} {
    error "no cell $buffer_cell"
  }
  # {first buffer's output net} -> enable-logic input pins
  set moves {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set enable [[$inst findITerm ENA] getNet]
    if {$enable eq "NULL"} {
      continue
    }
    set driver [driver_of $enable]
    if {$driver eq ""} {
      continue
    }
    set gate [$driver getInst]
    set pins [expr {[string match BUF* [[$gate getMaster] getName]] ? [list [$inst findITerm ENA]] :
      [lmap iterm [$gate getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]}]
    foreach pin $pins {
      set net [$pin getNet]
      if {$net eq "NULL"} {
        continue
      }
      # Walk back through the buffers to the port
      set chain {}
      set driver [driver_of $net]
      while {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        lappend chain $net
        set net [[[$driver getInst] findITerm A] getNet]
        if {$net eq "NULL"} {
          break
        }
        set driver [driver_of $net]
      }
      if {$driver ne "" || $net eq "NULL" || [llength [$net getBTerms]] == 0 || [llength $chain] < 2} {
        continue
      }
      dict lappend moves [[lindex $chain end] getName] $pin
    }
  }
  set count 0
  dict for {name pins} $moves {
    set pins [lsort -unique $pins]
    set source [$block findNet $name]
    set sx 0
    set sy 0
    foreach pin $pins {
      lassign [[$pin getInst] getLocation] x y
      incr sx $x
      incr sy $y
    }
    set buffer [odb::dbInst_create $block $master "enable_feed_$count"]
    set net [odb::dbNet_create $block "enable_feed_net_$count"]
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    foreach pin $pins {
      $pin disconnect
      $pin connect $net
    }
    $buffer setLocation [expr {$sx / [llength $pins]}] [expr {$sy / [llength $pins]}]
    $buffer setPlacementStatus PLACED
    puts "flow: [llength $pins] clock-gate enable inputs moved from the end of the buffer chain of $name to enable_feed_$count"
    incr count
  }
  global_connect
  if {$count} {
    detailed_placement
  }
}

feed_gate_enables_early $::env(ENABLE_FEED_BUFFER)

# Repair slew and setup, then hold at both corners, then setup again on legal places
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -skip_pin_swap
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent 40
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -skip_pin_swap
detailed_placement
check_placement -verbose
save_stage

# Report the worst of both corners
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -violators
report_clock_skew -setup -corner slow
report_clock_skew -hold -corner fast

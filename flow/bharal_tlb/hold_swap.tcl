# Top hold by Vt swaps on the routed database, against sign-off's input references
#
# The inputs' budgets count from the register nearest the mean clock arrival. Sign-off picks it
# at each corner alone; this session, with both corners loaded, picks one register over both.
# After the ECO stage of top-route-8, which held the inputs 30 ps earlier, sign-off still read
# hold misses of -5.4 ps (SS), -7.0 ps (TT) and -8.2 ps (FF) on l2_rsp_data inputs into
# u_broadcast/response_data_q (top-signoff-8): at FF its reference register,
# u_arbiter/g_buffer[1].u_buffer/g_entry[2].id_q[1], is clocked at 423.8 ps, and the registers
# that those inputs reach at 489 ps. This stage finds each corner's reference register as
# sign-off does (the procedures of the sign-off SDC library that the SDC sources), holds the
# core clock's inputs earlier by the largest amount by which this session's reference comes
# later than one of them, and slows one cell of each path under 5 ps of hold
# slack by one flavor (SLVT to LVT, LVT to RVT) while its endpoint keeps ECO_MARGIN_PS of setup
# slack. The flavors share their layout, so no wire moves and nothing is routed again.

source $::env(PROJECT_ROOT)/flow/common/procs.tcl
set ::env(SIGNOFF_MODE) func
open_stage both 1
set block [ord::get_db_block]

# Extract in a session of its own (see the ECO stage)
set spef $::env(BUILD_DIR)/hold_swap.spef
set extract [open $::env(BUILD_DIR)/hold_swap_extract.tcl w]
puts $extract "read_db $::env(STAGE_IN)"
puts $extract "extract_parasitics -ext_model_file $::env(RCX_RULES)"
puts $extract "write_spef $spef"
close $extract
exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
  $::env(BUILD_DIR)/hold_swap_extract.tcl >@ stdout 2>@ stderr
read_spef -corner slow $spef
read_spef -corner fast $spef

puts "flow: before the hold swaps"
report_worst_slack -max
report_worst_slack -min

# Each corner's reference register, as sign-off's at_mean_arrival picks it with that corner alone
foreach name {core_outside core_inputs} {
  if {![info exists ::$name]} {
    error "the SDC no longer sets $name"
  }
}
set flow_pin [lindex $::core_outside [expr {[lsearch -exact $::core_outside -reference_pin] + 1}]]
if {$flow_pin eq ""} {
  error "the core clock's inputs have no reference pin"
}
lassign [::clock_arrival::measure clk] clock pins means
set flow_rising [dict get [::clock_arrival::at_vertex [lindex [$flow_pin vertices] 0] rise 1] $clock]
set offset 0.0
dict for {corner mean} $means {
  set best ""
  set best_off 0
  foreach pin [lsort -command {apply {{a b} {string compare [sta::get_full_name $a] [sta::get_full_name $b]}}} [dict keys $pins]] {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $clock]} {
      continue
    }
    set off [expr {abs([dict get $rising $clock $corner] - $mean)}]
    if {$best eq "" || $off < $best_off} {
      set best $pin
      set best_off $off
      set best_time [dict get $rising $clock $corner]
    }
  }
  if {$best eq ""} {
    error "no reference register for $clock at $corner"
  }
  set later [expr {1e12 * ([dict get $flow_rising $corner] - $best_time)}]
  puts [format "flow: %s reference at %s: %s at %.1f ps; this session's %s at %.1f ps (%+.1f ps)" \
    $clock $corner [sta::get_full_name $best] [expr {1e12 * $best_time}] [sta::get_full_name $flow_pin] \
    [expr {1e12 * [dict get $flow_rising $corner]}] $later]
  set offset [expr {max($offset, $later)}]
}
set_input_delay {*}$::core_outside -min [expr {-$offset}] $::core_inputs
puts [format "flow: the core clock's inputs held %.1f ps earlier" $offset]
report_worst_slack -min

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

# Hold margin (ps): sign-off's TT lies between the two corners timed here
set margin 5.0
set setup_margin $::env(ECO_MARGIN_PS)
set slowed 0
for {set round 0} {$round < 30} {incr round} {
  set failing {}
  foreach path [find_timing_paths -path_delay min -group_path_count 500 -slack_max $margin] {
    lappend failing [list [get_full_name [get_property $path endpoint]] [path_cells $path]]
  }
  set changed 0
  foreach item $failing {
    lassign $item endpoint cells
    foreach inst $cells {
      set before [regsub {^.*_ASAP7_75t_} [[$inst getMaster] getName] ""]
      if {![flavor $inst [dict get {SL L L R R R} $before]]} {
        continue
      }
      if {[get_property [get_pins $endpoint] slack_max] < $setup_margin} {
        flavor $inst $before
        continue
      }
      incr changed
      break
    }
  }
  incr slowed $changed
  puts "flow: round $round, [llength $failing] paths under $margin ps of hold, $changed cells slowed"
  if {$changed == 0} {
    break
  }
}
puts "flow: $slowed cells slowed a flavor for hold"

# tck clock pins with slow edges: their drivers to SLVT. On top-route-8 the nine negative-edge
# registers of the TAP, each clocked through an inverter of its own, read up to 67.0 ps of slew
# at TT against 60 (u_tap/tdo, top-signoff-8). tck runs at 40 ns, so the faster drivers cost no
# slack that matters. The bound is taken at SS, whose edges are slower than TT's.
set tck_swapped 0
foreach pin [all_registers -clock tck -clock_pins] {
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew <= 50.0} {
    continue
  }
  set inst [sta::sta_to_db_inst [$pin instance]]
  set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "" && [flavor $driver SL]} {
    incr tck_swapped
    puts [format "flow: %s at %.1f ps of slew (SS): driver %s to SLVT" [get_full_name $pin] $slew [$driver getName]]
  }
}
puts "flow: $tck_swapped tck clock drivers swapped to SLVT"
save_stage

puts "flow: after the hold swaps, inputs held [format %.1f $offset] ps earlier"
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay min -corner slow -format end -group_path_count 10
report_checks -path_delay min -corner fast -format end -group_path_count 10
set_input_delay {*}$::core_outside -min 0 $::core_inputs
puts "flow: after the hold swaps, inputs as constrained"
report_worst_slack -max
report_worst_slack -min

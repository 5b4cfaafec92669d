# Slice ECO on the routed database

source $::env(PROJECT_ROOT)/flow/common/procs.tcl

# Time the functional mode, as sign-off does: the flow's own mode also times the scan enable at
# the functional clock
set ::env(SIGNOFF_MODE) func
open_stage both 1
set block [ord::get_db_block]

# Time on extracted parasitics. The extraction runs in a session of its own, because
# extract_parasitics drops the router's patches from the database: the first ECO of
# slice-route-7 saved the database after it, and sign-off's LVS found 3 M2 wires of the database
# missing from the GDS (slice-signoff-5).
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

# Rename every net that shares its name with an instance. The repair stage of 78d3698 named the
# rst_n enable feed's net after its buffer, and the netlist of slice-route-7 could not be read
# (yosys: cannot add cell enable_feed_0, a signal of that name exists).
set names [dict create]
foreach inst [$block getInsts] {
  dict set names [$inst getName] 1
}
foreach net [$block getNets] {
  if {[dict exists $names [$net getName]]} {
    set old [$net getName]
    $net rename ${old}_net
    puts "flow: net $old renamed ${old}_net"
  }
}

# Only Vt swaps follow: the flavors share their layout, so no wire moves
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

# Setup: cells of each failing path to SLVT, worst path first
set margin $::env(ECO_MARGIN_PS)
set swapped 0
for {set round 0} {$round < 20} {incr round} {
  set paths [find_timing_paths -path_delay max -corner slow -group_path_count 50 -slack_max $margin]
  if {[llength $paths] == 0} {
    break
  }
  set changed 0
  foreach path $paths {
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

# Hold: one cell of each failing path a flavor slower, kept only while setup still meets there
set slowed 0
for {set round 0} {$round < 20} {incr round} {
  set failing {}
  foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 50 -slack_max $margin] {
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
      if {[get_property [get_pins $endpoint] slack_max] < $margin} {
        flavor $inst $before
        continue
      }
      incr changed
      break
    }
  }
  incr slowed $changed
  if {$changed == 0} {
    break
  }
}
puts "flow: $slowed cells slowed a flavor for hold"

# Hold still failing where every cell of the path is already RVT: the capturing flop's clock
# leaf buffer to SLVT, so that its clock comes earlier, kept only if that flop's hold improves,
# the worst hold does not fall and setup still meets everywhere. slice-route-9's eco left two
# scan inputs at -1.02 and -0.91 ps behind RVT hold buffers.
set early_leaves 0
set endpoints {}
foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 50 -slack_max 0] {
  lappend endpoints [get_full_name [get_property $path endpoint]]
}
foreach endpoint [lsort -unique $endpoints] {
  set cell [get_cells -of_objects [get_pins $endpoint]]
  set clock_pins [get_pins -of_objects $cell -filter "is_clock == 1"]
  if {[llength $clock_pins] != 1} {
    continue
  }
  set drivers [sta::net_driver_pins [get_nets -of_objects $clock_pins]]
  if {[llength $drivers] != 1} {
    continue
  }
  set leaf [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects [lindex $drivers 0]]]]
  if {$leaf eq "NULL" || ![string match BUF* [[$leaf getMaster] getName]]} {
    continue
  }
  set slack [get_property [get_pins $endpoint] slack_min]
  set worst [sta::worst_slack -min]
  set before [regsub {^.*_ASAP7_75t_} [[$leaf getMaster] getName] ""]
  if {![flavor $leaf SL]} {
    continue
  }
  if {[get_property [get_pins $endpoint] slack_min] <= $slack || [sta::worst_slack -min] < $worst
      || [sta::worst_slack -max] < $margin} {
    flavor $leaf $before
    continue
  }
  incr early_leaves
}
puts "flow: $early_leaves clock leaf buffers swapped to SLVT for hold"

# Clock leaves whose registers see slow edges: their buffers to SLVT
set leaves 0
foreach net [$block getNets] {
  if {![string match clknet_* [$net getName]]} {
    continue
  }
  set driver ""
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      continue
    }
    # Leaves only: a faster branch buffer takes its registers further ahead of the mean
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]] && ![string match clkload* [[$iterm getInst] getName]]} {
      set driver ""
      break
    }
    set pin [get_pins -quiet [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
    if {[llength $pin] == 0} {
      continue
    }
    set slew [get_property $pin slew_max_rise]
    set worst [expr {max($worst, $slew)}]
  }
  if {$driver ne "" && $worst > $::env(ECO_CLOCK_SLEW_PS) && [flavor $driver SL]} {
    incr leaves
  }
}
puts "flow: $leaves clock leaf buffers swapped to SLVT for slew"

# Drivers of pins near the slew limit to SLVT. On slice-route-9 a BUFx10 (LVT) drove 163 pins in
# a 6 x 9 um patch at 325 to 332 ps against sign-off's 320 ps. A 300 ps limit here leaves room
# for sign-off's own extraction.
set_max_transition 300 [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
set slew_drivers 0
foreach line [split $slew_report "\n"] {
  if {![regexp {^\s*(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line -> name]} {
    continue
  }
  set pins [get_pins -quiet $name]
  if {[llength $pins] != 1} {
    continue
  }
  foreach driver [sta::net_driver_pins [get_nets -of_objects $pins]] {
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $driver]]]
    if {$inst ne "NULL"} {
      incr slew_drivers [flavor $inst SL]
    }
  }
}
puts "flow: $slew_drivers drivers swapped to SLVT for slew"

# Nets still over the limit with their driver in SLVT: their load cells to RVT, whose input pins
# carry less capacitance (AO21x2 pin B at FF: 0.64 fF in RVT, 0.69 fF in SLVT), each kept only
# while setup through it keeps the ECO margin. On slice-route-9 the SLVT BUFx10 place4960 drove
# 163 SLVT AO21 select pins of the BIST write-data mux ahead of the descriptor macro (108 to
# 129 fF), with 160 ps of setup slack on those paths, and sign-off read up to 328 ps at FF
# (slice-signoff-8). A split of the net with a second buffer needs a detailed route, which on
# the routed slice ran at a fifth of the first route's speed and was stopped.
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
set slow_nets {}
foreach line [split $slew_report "\n"] {
  if {[regexp {^\s*(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line -> name]} {
    set pins [get_pins -quiet $name]
    if {[llength $pins] == 1} {
      lappend slow_nets [get_full_name [get_nets -of_objects $pins]]
    }
  }
}
set slow_loads 0
foreach net_name [lsort -unique $slow_nets] {
  foreach pin [get_pins -of_objects [get_nets $net_name] -filter "direction == input"] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} {
      continue
    }
    set before [regsub {^.*_ASAP7_75t_} [[$inst getMaster] getName] ""]
    if {![flavor $inst R]} {
      continue
    }
    set outputs [get_pins -of_objects [$pin instance] -filter "direction == output"]
    set worst 1e9
    foreach output $outputs {
      set worst [expr {min($worst, [get_property $output slack_max])}]
    }
    if {$worst < $margin} {
      flavor $inst $before
      continue
    }
    incr slow_loads
  }
}
puts "flow: $slow_loads load cells of [llength [lsort -unique $slow_nets]] nets still over the slew limit swapped to RVT"
set_max_transition 320 [current_design]
report_check_types -max_slew -violators

save_stage

# Report the worst of both corners on the extracted parasitics
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay min -corner fast -fields {input_pin} -digits 2

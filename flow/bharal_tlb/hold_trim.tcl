# Top hold trim on the routed database: hold cells that the core clock's inputs no longer need
#
# The repair stages time the inputs with both corners in one session, against a reference
# register that sign-off does not pick, and with the inputs held INPUT_HOLD_PS earlier. On
# top-route-8 the hold cells came to 8.95% of the top's cell area against the plan's 8%
# (make check-cell-mix on the layout of top-signoff-10), and sign-off read up to 95 ps of hold
# slack at FF and 230 ps at SS on fp_data inputs behind them. This stage times the database as
# hold_swap does (each corner's input reference as sign-off picks it) and takes the hold cells
# (cells named hold<N> by the repair) whose worst hold path at both corners starts at one core
# clock input. The cells of each input share a budget at each corner: the least slack of their
# paths less a margin of 10 ps. They go, the slowest at FF first, while each corner's budget
# covers their delays. A cell's loads move to its input net, and the cell and its output net are
# removed; the changed nets are routed again. Removing a cell only shortens paths,
# so setup gains. The hold_fix stage then times the result with fresh parasitics.

source $::env(PROJECT_ROOT)/flow/common/procs.tcl
source $::env(PROJECT_ROOT)/flow/bharal_tlb/input_reference.tcl
set ::env(SIGNOFF_MODE) func
open_stage both 1
set block [ord::get_db_block]

# Extract in a session of its own (see the ECO stage)
set spef $::env(BUILD_DIR)/hold_trim.spef
set extract [open $::env(BUILD_DIR)/hold_trim_extract.tcl w]
puts $extract "read_db $::env(STAGE_IN)"
puts $extract "extract_parasitics -ext_model_file $::env(RCX_RULES)"
puts $extract "write_spef $spef"
close $extract
exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
  $::env(BUILD_DIR)/hold_trim_extract.tcl >@ stdout 2>@ stderr
read_spef -corner slow $spef
read_spef -corner fast $spef

set offset [hold_inputs_at_sign_off_reference]
puts "flow: before the hold trim"
report_worst_slack -max
report_worst_slack -min

# Hold slack (ps) that a trimmed input keeps at each corner; sign-off's TT lies between the two
set trim_margin 10.0

proc hold_cell_delay {path name} {
  set a ""
  set y ""
  foreach point [get_property $path points] {
    set pin_name [get_full_name [get_property $point pin]]
    if {$pin_name eq "$name/A"} {
      set a [get_property $point arrival]
    } elseif {$pin_name eq "$name/Y"} {
      set y [get_property $point arrival]
    }
  }
  if {$a eq "" || $y eq ""} {
    return ""
  }
  return [expr {$y - $a}]
}

set input_names [lmap port $::core_inputs {get_full_name $port}]
set hold_insts {}
foreach inst [$block getInsts] {
  if {[regexp {^hold\d+$} [$inst getName]] && [$inst findITerm A] ne "NULL" && [$inst findITerm Y] ne "NULL"} {
    lappend hold_insts $inst
  }
}

# Each cell whose worst hold path at both corners starts at the same core clock input joins that
# input's group. A group shares one budget, whatever branch of the input's fan-out its cells lie
# on: cells in series need not be joined output to input, since other buffers can stand between
# them (the first trial, which joined only neighbours, took both cells of such a pair and left
# u_slice3/scan_in[3] at -2.7 ps at FF).
set groups [dict create]
foreach inst $hold_insts {
  set name [$inst getName]
  set item [list $name]
  set start ""
  foreach corner {slow fast} {
    set paths [find_timing_paths -through [get_pins $name/Y] -path_delay min -corner $corner]
    if {[llength $paths] == 0} {
      set item {}
      break
    }
    set path [lindex $paths 0]
    set from [get_full_name [get_property $path startpoint]]
    set delay [hold_cell_delay $path $name]
    if {$from ni $input_names || ($start ne "" && $from ne $start) || $delay eq ""} {
      set item {}
      break
    }
    set start $from
    lappend item [get_property $path slack] $delay
  }
  if {[llength $item] == 5} {
    dict lappend groups $start $item
  }
}

set trimmed {}
set trim_groups 0
dict for {start cells} $groups {
  set left_slow [expr {[tcl::mathfunc::min {*}[lmap cell $cells {lindex $cell 1}]] - $trim_margin}]
  set left_fast [expr {[tcl::mathfunc::min {*}[lmap cell $cells {lindex $cell 3}]] - $trim_margin}]
  set taken 0
  foreach cell [lsort -real -decreasing -index 4 $cells] {
    lassign $cell name - slow - fast
    if {$slow <= $left_slow && $fast <= $left_fast} {
      set left_slow [expr {$left_slow - $slow}]
      set left_fast [expr {$left_fast - $fast}]
      lappend trimmed $name
      set taken 1
    }
  }
  incr trim_groups $taken
}
puts "flow: [llength $hold_insts] hold cells, [tcl::mathop::+ 0 {*}[lmap {start cells} $groups {llength $cells}]] of them on the paths of [dict size $groups] core clock inputs; [llength $trimmed] cells of $trim_groups inputs can go"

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
global_route -start_incremental

# Each trimmed cell's loads move to its input net, and the cell and its output net go. (The
# resizer's remove_buffers kept all 704 cells of a first trial, without a message.)
set removed 0
set removed_area 0.0
foreach name $trimmed {
  set inst [$block findInst $name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if {$input eq "NULL" || $output eq "NULL" || [llength [$output getBTerms]] > 0} {
    puts "flow: $name kept: its output drives a port or a pin is open"
    continue
  }
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads $iterm
    }
  }
  [$inst findITerm Y] disconnect
  [$inst findITerm A] disconnect
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  if {[$output getWire] ne "NULL"} {
    odb::dbWire_destroy [$output getWire]
  }
  set master [$inst getMaster]
  set removed_area [expr {$removed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  incr removed
}
puts [format "flow: %d hold cells removed (%.1f um2)" $removed $removed_area]

# Nets whose pins changed lose their wires and are routed again
set reroute 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {![dict exists $nets_before [$net getName]] || [dict get $nets_before [$net getName]] ne [net_signature $net]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr reroute
  }
}
puts "flow: $reroute nets to route again"
global_route -end_incremental

# The detailed router can stop with DRT-1231 on a pin beside a new cell that has lost its access
# point (u_broadcast/response_data_q[110]/SI beside the hold cells of the first ECO on
# top-route-6). The net of that pin then loses its wires too, and the router runs again.
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $::env(BUILD_DIR)/hold_trim_drc.rpt \
      -droute_end_iter $::env(DROUTE_END_ITER) -verbose 1} message]} {
    break
  }
  # The message may carry only the code: the pin is then read from the stage's log
  set text $message
  foreach log [list [file join [expr {[info exists ::env(LOG_DIR)] ? $::env(LOG_DIR) : "."}] hold_trim.log] \
      $::env(BUILD_DIR)/logs/hold_trim.log] {
    if {[file exists $log]} {
      set handle [open $log]
      append text "\n" [read $handle]
      close $handle
    }
  }
  set found [regexp -all -inline {Pin (\S+) does not have access point} $text]
  if {$attempt >= 5 || [llength $found] == 0} {
    error $message
  }
  set pin_name [lindex $found end]
  set pin_name [string map {\\ {}} $pin_name]
  set slash [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    foreach candidate [$block getInsts] {
      if {[string map {\\ {}} [$candidate getName]] eq [string range $pin_name 0 [expr {$slash - 1}]]} {
        set inst $candidate
        break
      }
    }
  }
  if {$inst eq "NULL"} {
    error "DRT-1231 on $pin_name, whose cell is not found: $message"
  }
  set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
  puts "flow: DRT-1231 on $pin_name; net [$net getName] loses its wires, routing again"
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
if {![design_is_routed]} {
  error "design has unrouted nets"
}
save_stage
puts "flow: after the hold trim, inputs held [format %.1f $offset] ps earlier (parasitics of the changed nets estimated)"
report_worst_slack -max
report_worst_slack -min

# Top hold fix on the routed database: delay cells where no Vt swap serves
#
# After the ECO and hold_swap stages of top-route-8, sign-off read one hold miss, -7.9 ps at FF on
# u_arbiter/g_buffer[5].u_buffer/g_entry[1].addr_q[23] QN into g_entry[3].addr_q[0] SI (top-signoff-9),
# a scan path with no cell between the two registers for hold_swap to slow. This stage times the
# database as hold_swap does (each corner's input reference as sign-off picks it), puts a delay
# cell ahead of each register pin under 3 ps of hold slack whose setup slack leaves room for it,
# places only the new cells, and routes their nets and those of the cells beside them again, as
# the ECO stage does (the placement and routing below are the ECO stage's).

source $::env(PROJECT_ROOT)/flow/common/procs.tcl
source $::env(PROJECT_ROOT)/flow/bharal_tlb/eco_route.tcl
source $::env(PROJECT_ROOT)/flow/bharal_tlb/route_markers.tcl
source $::env(PROJECT_ROOT)/flow/bharal_tlb/marker_corridors.tcl
set ::env(SIGNOFF_MODE) func
open_stage both 1
set block [ord::get_db_block]

set spef $::env(BUILD_DIR)/hold_fix.spef
set extract [open $::env(BUILD_DIR)/hold_fix_extract.tcl w]
puts $extract "read_db $::env(STAGE_IN)"
puts $extract "extract_parasitics -ext_model_file $::env(RCX_RULES)"
puts $extract "write_spef $spef"
close $extract
exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
  $::env(BUILD_DIR)/hold_fix_extract.tcl >@ stdout 2>@ stderr
read_spef -corner slow $spef
read_spef -corner fast $spef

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

puts "flow: before the hold fix"
report_worst_slack -max
report_worst_slack -min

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

# Each delay cell is charged its delay at SS against the setup slack, as in the eco stage
# (flow/bharal_tlb/eco.tcl): HB2xp67 about 74 ps, BUFx2 about 45 ps
set delay_cells {HB2xp67_ASAP7_75t_R 80 BUFx2_ASAP7_75t_R 50}
foreach {cell_name allowance} $delay_cells {
  if {[[ord::get_db] findMaster $cell_name] eq "NULL"} {
    error "no cell $cell_name"
  }
}
set margin 3.0
set hold_cells 0
set endpoints {}
foreach path [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -slack_max $margin] {
  set pin [get_property $path endpoint]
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
    puts "flow: [get_full_name $pin] under $margin ps of hold, but setup leaves no room"
    continue
  }
  dict set endpoints [get_full_name $pin] [list $inst [$inst findITerm [get_property $pin lib_pin_name]] $chosen]
}
# With no pin to mend and no marker left by the hold_trim stage the database stays as it came: the
# detailed router otherwise works over the whole die however small the change (70 minutes on 8
# threads for no cell in release-try-3). Markers left (the hold_trim stage routes once) are routed
# below with no cell added.
set trim_markers [eco_markers $::env(BUILD_DIR)/hold_trim_drc.rpt]
puts "flow: the hold_trim stage left $trim_markers router markers"
if {[dict size $endpoints] == 0 && $trim_markers == 0} {
  puts "flow: no register pin under $margin ps of hold; nothing added, nothing routed"
  save_stage
  exit 0
}
global_route -start_incremental
dict for {name item} $endpoints {
  lassign $item inst iterm hold_cell
  set delay_master [[ord::get_db] findMaster $hold_cell]
  set net [$iterm getNet]
  lassign [$inst getLocation] x y
  set cell [odb::dbInst_create $block $delay_master hold_fix_$hold_cells]
  set cell_net [odb::dbNet_create $block hold_fix_net_$hold_cells]
  [$cell findITerm A] connect $net
  [$cell findITerm Y] connect $cell_net
  $iterm disconnect
  $iterm connect $cell_net
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  puts "flow: $name under $margin ps of hold: $hold_cell hold_fix_$hold_cells ahead of it"
  incr hold_cells
}
global_connect
puts "flow: $hold_cells delay cells ahead of register pins"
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
# router can reach their pins again (eco_route.tcl)
set boxes {}
foreach name [dict keys $moved] {
  set box [[$block findInst $name] getBBox]
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set near [eco_destroy_near $block $boxes $moved]
puts "flow: $added cells added, [dict size $moved] placed anew, $reroute nets to route again, and $near nets of the cells beside them"
global_route -end_incremental
# Nets that the incremental route sent round the column get corridors (route_markers.tcl)
straighten_incremental_detours
# The nets in the hold_trim stage's markers get corridors that keep a guide below M7 at a pin beside a
# slice and lose their wires, and the nets of the cells beside the markers lose theirs
# (marker_corridors.tcl, route_markers.tcl)
set corridors [marker_corridors $block $::env(BUILD_DIR)/hold_trim_drc.rpt]
puts "flow: $corridors nets in the hold_trim stage's markers given a corridor"
set left [drop_marker_wires $block $::env(BUILD_DIR)/hold_trim_drc.rpt]
puts "flow: $left nets in and beside the hold_trim stage's markers lose their wires"

set markers [route_clean $block hold_fix $::env(BUILD_DIR)/hold_fix_drc.rpt 2]
puts "flow: $markers router markers left"
# The stage's output, or the last routing round's (route_markers.tcl)
finish_routed_stage

# After a later routing round this session holds the cells as written but its own wires: the
# figure below is the placement's, with estimated parasitics
puts "flow: after the hold fix, inputs held [format %.1f $offset] ps earlier (parasitics of the new nets estimated)"
report_worst_slack -min

# Scan chain stitching

source $::env(PROJECT_ROOT)/flow/common/procs.tcl
open_stage slow 1

set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
set first_chain $::env(SCAN_FIRST_CHAIN)

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Trace a clock pin back to its port through buffers, inverters and clock gates (the top's
# balancing chains put more than 32 on ctl_clk's path). The domain is
# the port and the edge that the register sees.
proc clock_domain {inst} {
  set master [[$inst getMaster] getName]
  set inverted [regexp {^(SDFL|DHL)} $master]
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 256} {incr depth} {
    if {$net == "NULL"} {
      error "[$inst getName]: clock pin not connected"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] == "INPUT"} {
        return [list [$bterm getName] [expr {$inverted ? "fall" : "rise"}]]
      }
    }
    set driver [driver_of $net]
    if {$driver == "NULL"} {
      error "[$inst getName]: clock net [$net getName] has no driver"
    }
    set cell [$driver getInst]
    set name [[$cell getMaster] getName]
    if {[string match ICG* $name]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|CKINV|INV)} $name]} {
      if {[string match *INV* $name]} {
        set inverted [expr {!$inverted}]
      }
      set net [[$cell findITerm A] getNet]
    } else {
      error "[$inst getName]: clock passes $name ([$cell getName])"
    }
  }
  error "[$inst getName]: clock path too deep"
}

proc excluded {name} {
  foreach pattern $::env(SCAN_EXCLUDE) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Collect the scan flops with their domain, leaf clock net and place
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set across_x [expr {$core_width >= $core_height}]
set band [expr {($across_x ? $core_width : $core_height) / (2.0 * $chain_count)}]
set groups [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]] || [excluded [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set key [list [join [clock_domain $inst] /] [[[$inst findITerm CLK] getNet] getName]]
  dict lappend groups $key [list $x $y [$inst getName] $inst]
}

# Order by bands across the long side of the core, snaking along each band
proc band_place {x y} {
  upvar core core across_x across_x band band
  if {$across_x} {
    set index [expr {int(($x - [um [$core xMin]]) / $band)}]
    set along $y
  } else {
    set index [expr {int(($y - [um [$core yMin]]) / $band)}]
    set along $x
  }
  if {$index % 2} {
    set along [expr {-$along}]
  }
  return [list $index $along]
}

# Keep the flops of one leaf clock net together, so that most links join registers of one leaf
# and need no hold buffer. Groups follow the bands by their centre.
set ordered_groups {}
dict for {key members} $groups {
  set sum_x 0.0
  set sum_y 0.0
  foreach member $members {
    set sum_x [expr {$sum_x + [lindex $member 0]}]
    set sum_y [expr {$sum_y + [lindex $member 1]}]
  }
  set count [llength $members]
  lappend ordered_groups [list [lindex $key 0] {*}[band_place [expr {$sum_x / $count}] [expr {$sum_y / $count}]] $key]
}
set ordered_groups [lsort -real -index 2 $ordered_groups]
set ordered_groups [lsort -integer -index 1 $ordered_groups]
# Domains in the order that SCAN_DOMAIN_ORDER gives, the rest after them by name. A chain that
# changes clock should go from the slower clock to the faster: its lockup latch then opens half a
# slow cycle before the next fast edge. Going the other way, from clk into the half-rate ctl_clk,
# the latch had half a clk cycle, and the top's placement trial top-stages-1 read -1.13 ns there.
set domain_order [expr {[info exists ::env(SCAN_DOMAIN_ORDER)] ? $::env(SCAN_DOMAIN_ORDER) : {}}]
set ordered_groups [lsort -index 0 $ordered_groups]
set ranked {}
foreach group $ordered_groups {
  set rank [lsearch -exact $domain_order [lindex $group 0]]
  lappend ranked [list [expr {$rank < 0 ? [llength $domain_order] : $rank}] $group]
}
set ordered_groups [lmap item [lsort -integer -index 0 $ranked] {lindex $item 1}]
set flops {}
foreach group $ordered_groups {
  set key [lindex $group 3]
  set members {}
  foreach member [dict get $groups $key] {
    lassign $member x y name inst
    lappend members [list [lindex $key 0] {*}[band_place $x $y] $name $inst]
  }
  set members [lsort -real -index 2 $members]
  lappend flops {*}[lsort -integer -index 1 $members]
}

# Follow each synchronizer's first stage by its own second stage. The first stage then feeds one
# register only, through its data and its scan input, in the modes that leave the scan enable free.
set sync_map [list {*}$::env(SCAN_SYNC_PAIR)]
set paired {}
foreach flop $flops {
  set name [lindex $flop 3]
  if {[string match $::env(SCAN_SYNC_FIRST) $name]} {
    set second [string map $sync_map $name]
    set index [lsearch -exact -index 3 $flops $second]
    if {$second eq $name || $index < 0} {
      error "$name: no scan flop $second to follow it"
    }
    dict set paired $second $name
  }
}
set ordered {}
foreach flop $flops {
  set name [lindex $flop 3]
  if {[dict exists $paired $name]} {
    continue
  }
  lappend ordered $flop
  if {[string match $::env(SCAN_SYNC_FIRST) $name]} {
    lappend ordered [lindex $flops [lsearch -exact -index 3 $flops [string map $sync_map $name]]]
  }
}
if {[llength $ordered] != [llength $flops]} {
  error "pairing the synchronizers changed the flop count"
}
set flops $ordered
puts "flow: [dict size $paired] synchronizer first stages followed by their second stage"

set total [llength $flops]
if {$total < $chain_count} {
  error "only $total scan flops for $chain_count chains"
}
set domains [lsort -unique [lmap flop $flops {lindex $flop 0}]]
puts "flow: $total scan flops in domains [join $domains {, }], [dict size $groups] leaf clock nets"

# Cut the ordered list into chains whose lengths differ by two at most. A cut never falls between
# a synchronizer's two stages, so no chain ends on a first stage, whose output may be metastable.
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set end [expr {($chain + 1) * $total / $chain_count - 1}]
  if {$end < $start} {
    set end $start
  }
  if {$chain < $chain_count - 1 && [string match $::env(SCAN_SYNC_FIRST) [lindex $flops $end 3]]} {
    incr end
  }
  lappend chains [lrange $flops $start $end]
  set start [expr {$end + 1}]
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net == "NULL"} {
    error "net $name exists already"
  }
  return $net
}

# Add a lockup latch after a flop, in the launching flop's clock. It opens on the clock's
# second phase, so the next register sees the data half a cycle later.
proc add_lockup {flop name} {
  set master_name [expr {[string match SDFL* [[$flop getMaster] getName]] ? $::env(SCAN_LOCKUP_FALL) : $::env(SCAN_LOCKUP_RISE)}]
  set master [[ord::get_db] findMaster $master_name]
  if {$master == "NULL"} {
    error "no lockup latch $master_name"
  }
  set latch [odb::dbInst_create [ord::get_db_block] $master $name]
  $latch setLocation {*}[$flop getLocation]
  $latch setOrient [$flop getOrient]
  $latch setPlacementStatus PLACED
  [$latch findITerm CLK] connect [[$flop findITerm CLK] getNet]
  return $latch
}

# Add a buffer at a port, placed at the pin and legalized later
proc add_port_buffer {port_name name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
  set buffer [odb::dbInst_create $block $master $name]
  set box [[$block findBTerm $port_name] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm == "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net == "NULL"} {
    set net [new_net $name]
    $bterm connect $net
  }
  return $net
}

# Stitch each chain from its input port through its flops to its output port
set report [open $::env(BUILD_DIR)/scan_chains.txt w]
puts $report "# chain scan_in scan_out flops lockups"
set lockups_total 0
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port_index [expr {$first_chain + $chain}]
  set in_name "scan_in\[$port_index\]"
  set out_name "scan_out\[$port_index\]"
  set members [lindex $chains $chain]

  # Drive the first scan input from the port's buffer, adding one where placement had no load
  # to buffer
  set net [port_net $in_name]
  set buffered 0
  foreach iterm [$net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set net [[[$iterm getInst] findITerm Y] getNet]
      set buffered 1
      break
    }
  }
  if {!$buffered} {
    set buffer [add_port_buffer $in_name scan_input_$port_index]
    [$buffer findITerm A] connect $net
    set net [new_net scan_input_${port_index}_y]
    [$buffer findITerm Y] connect $net
  }

  set lockups 0
  set previous ""
  set previous_domain ""
  foreach member $members {
    lassign $member domain - - name flop
    if {$previous ne "" && $domain ne $previous_domain} {
      set latch [add_lockup $previous lockup_${port_index}_$lockups]
      [$latch findITerm D] connect $net
      set net [new_net lockup_${port_index}_${lockups}_q]
      [$latch findITerm Q] connect $net
      incr lockups
    }
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set net [[$flop findITerm QN] getNet]
    if {$net == "NULL"} {
      set net [new_net ${name}_scan_qn]
      [$flop findITerm QN] connect $net
    }
    set previous $flop
    set previous_domain $domain
  }

  # Close a chain that leaves the partition with a lockup latch
  if {$::env(SCAN_LOCKUP_AT_END)} {
    set latch [add_lockup $previous lockup_${port_index}_$lockups]
    [$latch findITerm D] connect $net
    set net [new_net lockup_${port_index}_${lockups}_q]
    [$latch findITerm Q] connect $net
    incr lockups
  }

  # Hand the output port's load from the tie cell, or from the output buffer's input, to the chain
  set out_net [port_net $out_name]
  set driver [driver_of $out_net]
  if {$driver == "NULL"} {
    error "$out_name has no driver"
  }
  set driver_cell [[$driver getInst] getMaster]
  if {[string match BUF* [$driver_cell getName]]} {
    set buffer_input [[$driver getInst] findITerm A]
    $buffer_input disconnect
    $buffer_input connect $net
  } elseif {[string match TIE* [$driver_cell getName]]} {
    $driver disconnect
    set buffer [add_port_buffer $out_name scan_output_$port_index]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out_net
  } else {
    error "$out_name is driven by [$driver_cell getName]"
  }

  puts $report "$port_index $in_name $out_name [llength $members] $lockups"
  lappend lengths [llength $members]
  incr lockups_total $lockups
}
close $report

# Remove tie cells left without a load
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net != "NULL"} {
      set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      if {$loads == 0} {
        odb::dbNet_destroy $net
      }
    }
  }
  if {$loads == 0} {
    odb::dbInst_destroy $inst
  }
}

# Legalize the latches and hold the chains to the balance target
detailed_placement
check_placement -verbose
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
puts [format "flow: %d chains of %d to %d flops, %d lockup latches" \
  $chain_count $shortest $longest $lockups_total]
if {$shortest < 0.95 * $longest} {
  error "chains differ by more than 5%"
}

write_verilog $::env(BUILD_DIR)/stitch.v
save_stage

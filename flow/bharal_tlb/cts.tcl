# Top clock trees

source $::env(PROJECT_ROOT)/flow/common/procs.tcl
open_stage both
set block [ord::get_db_block]
set db [ord::get_db]
set_wire_rc -clock -layer M5

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc new_buffer {name master_name x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_y]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  return $buffer
}

proc output_net {buffer} {
  return [[$buffer findITerm Y] getNet]
}

# Collect the clock's sinks behind the port, and remove the buffers that placement put on it
set port_net [[$block findBTerm clk] getNet]
set sinks {}
set pending [list $port_net]
set removed 0
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {![$master isBlock] && [regexp {^BUF} [$master getName]]} {
      set next [[$inst findITerm Y] getNet]
      lappend pending $next
      continue
    }
    lappend sinks $iterm
  }
  if {$net ne $port_net} {
    set driver [driver_of $net]
    set buffer [$driver getInst]
    foreach iterm [$net getITerms] {
      $iterm disconnect
    }
    odb::dbNet_destroy $net
    odb::dbInst_destroy $buffer
    incr removed
  }
}
foreach iterm [$port_net getITerms] {
  $iterm disconnect
}
puts "flow: clk has [llength $sinks] sinks, $removed placement buffers removed"

# Find the channels: one below each slice, one above the last where the core leaves room for
# one, and the south strip
set slices [macros_of tlb_slice]
set lines {}
foreach slice $slices {
  set box [$slice getBBox]
  lappend lines [expr {[$box yMin] - int($::env(CHANNEL) * 1000 / 2)}]
}
set last_box [[lindex $slices end] getBBox]
set core [$block getCoreArea]
if {[$core yMax] - [$last_box yMax] >= int($::env(CHANNEL) * 1000)} {
  lappend lines [expr {([$last_box yMax] + [$core yMax]) / 2}]
}
set south [expr {[$core yMin] + int($::env(SOUTH_STRIP) * 1000 / 2)}]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]

# Sort the sinks into regions: the south strip (region 0) and the channels (1 on), each register
# to the nearest. Slice clock pins go apart.
set region_sinks [dict create]
set slice_pins {}
foreach iterm $sinks {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lappend slice_pins $iterm
    continue
  }
  lassign [$inst getLocation] x y
  set region 0
  set best [expr {abs($y - $south)}]
  if {$y > [$core yMin] + int($::env(SOUTH_STRIP) * 1000)} {
    set best 1e12
  }
  set index 1
  foreach line $lines {
    if {abs($y - $line) < $best} {
      set best [expr {abs($y - $line)}]
      set region $index
    }
    incr index
  }
  dict lappend region_sinks $region $iterm
}

# Build the trunk: a buffer in each channel, from the south strip up the middle of the column
set trunk_y [concat [list $south] $lines]
set trunk {}
set previous $port_net
set index 0
foreach y $trunk_y {
  set buffer [new_buffer clock_trunk_$index $::env(CTS_ROOT_BUFFER) $middle $y]
  [$buffer findITerm A] connect $previous
  set previous [output_net $buffer]
  lappend trunk $buffer
  incr index
}

# Give each region a root buffer fed from its trunk buffer, and each slice a buffer of its own
# fed from the trunk buffer of the channel below it
set region_roots [dict create]
dict for {region members} $region_sinks {
  set trunk_buffer [lindex $trunk $region]
  lassign [$trunk_buffer getLocation] x y
  set root [new_buffer clock_region_$region $::env(CTS_ROOT_BUFFER) $x $y]
  [$root findITerm A] connect [output_net $trunk_buffer]
  foreach iterm $members {
    $iterm connect [output_net $root]
  }
  dict set region_roots $region $root
  puts "flow: clock region $region has [llength $members] sinks"
}
set slice_buffers [dict create]
foreach iterm $slice_pins {
  set slice [$iterm getInst]
  set index [lsearch $slices $slice]
  set trunk_buffer [lindex $trunk [expr {$index + 1}]]
  lassign [$iterm getAvgXY] - x y
  set buffer [new_buffer clock_slice_$index $::env(CTS_ROOT_BUFFER) $x [lindex [$trunk_buffer getLocation] 1]]
  [$buffer findITerm A] connect [output_net $trunk_buffer]
  $iterm connect [output_net $buffer]
  dict set slice_buffers $index $buffer
}
detailed_placement

# Build local trees under the region roots, the gated clocks and the other clocks
set tree_nets [lmap root [dict values $region_roots] {[output_net $root] getName}]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated != "NULL"} {
      lappend tree_nets [$gated getName]
    }
  }
}
foreach port {ctl_clk tck} {
  lappend tree_nets [[[$block findBTerm $port] getNet] getName]
}
clock_tree_synthesis -clk_nets [join $tree_nets " "] -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_enable -sink_clustering_size 12 -sink_clustering_max_diameter 30 \
  -repair_clock_nets

# Split the leaf nets that the tree builder spread wide. On the top of cd61f39 the tck tree's
# leaves spanned up to 145 um and its clock pins read 94.2 ps of slew at TT (top-signoff-4).
source $::env(PROJECT_ROOT)/flow/common/clock_leaves.tcl
split_clock_leaves $::env(CTS_LEAF_SPAN_UM)

# Time with the tree from here on
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
detailed_placement
write_db $::env(BUILD_DIR)/cts_tree.odb

# Latency of every register and slice clock pin at the slow corner in ps, by pin and by clock
proc pin_latencies {} {
  estimate_parasitics -placement
  set times {}
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      dict set times [get_full_name $pin] [list $clock [expr {1e12 * [dict get $corners slow]}]]
    }
  }
  return $times
}

proc mean_of {times names} {
  set total 0.0
  set count 0
  foreach name $names {
    if {[dict exists $times $name]} {
      set total [expr {$total + [lindex [dict get $times $name] 1]}]
      incr count
    }
  }
  return [expr {$count ? $total / $count : ""}]
}

# Put a delay buffer ahead of a buffer, or between a port and its loads
proc delay_input {buffer serial} {
  set input [$buffer findITerm A]
  set net [$input getNet]
  lassign [$buffer getLocation] x y
  set delay [new_buffer clock_delay_[$buffer getName]_$serial $::env(CTS_DELAY_BUFFER) $x $y]
  [$delay findITerm A] connect $net
  $input disconnect
  $input connect [output_net $delay]
}

proc delay_port {port_name serial} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port_name] getNet]
  set loads [$net getITerms]
  lassign [[[lindex $loads 0] getInst] getLocation] x y
  set delay [new_buffer clock_delay_${port_name}_$serial $::env(CTS_DELAY_BUFFER) $x $y]
  foreach load $loads {
    $load disconnect
    $load connect [output_net $delay]
  }
  [$delay findITerm A] connect $net
}

# Each region's registers are all those below its root, behind clock gates too. The port budgets
# count from the mean arrival of every register, and the gated ones come later than the rest: on
# the top of cd61f39 (top-route-4), with groups of the ungated registers alone, the slices were
# padded to 703.7 ps at SS while the registers' mean stood near 758 ps, and hold repair then put
# up to three delay cells on each result output that a slice drives. Pins are named as the timer
# names them: the database escapes the brackets of bus bits and the timer's names have none (with
# them kept, the f1a2220 top timed no pin of region 8 and left it unpadded, 260 ps early).
proc registers_below {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      set output ""
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL" && [regexp {^(BUF|INV|ICG|HB)} [$master getName]]} {
          set output [$other getNet]
        }
      }
      if {$output ne ""} {
        lappend pending $output
      } else {
        lappend found [string map {\\ {}} [format "%s/%s" [$inst getName] [[$iterm getMTerm] getName]]]
      }
    }
  }
  return $found
}
set groups [dict create]
dict for {region root} $region_roots {
  dict set groups $region [registers_below [output_net $root]]
}

# Pad every region and every slice to the latest, and ctl_clk to CTS_CONTROL_LAG_PS after it. The
# control port's staging bytes feed the sequencer's commit data (ctl_clk into clk) with no logic
# between, and balanced to the same target 254 of those endpoints needed hold cells at SS and FF
# on the trial top of top-trial-5. A slice's registers see its pin's clock plus the insertion
# delay that its view gives. A group is padded while it lies more than the tolerance, about half
# a delay buffer, below its goal.
set source [open $::env(CTS_SLICE_LATENCY_FILE)]
set insertion [string trim [read $source]]
close $source
set tolerance $::env(CTS_BALANCE_TOLERANCE_PS)
for {set round 0} {$round < 60} {incr round} {
  set times [pin_latencies]
  set late {}
  dict for {region names} $groups {
    dict set late region_$region [mean_of $times $names]
  }
  dict for {index buffer} $slice_buffers {
    set pin [format "%s/%s" [[lindex $slices $index] getName] $::env(CTS_MACRO_CLOCK_PIN)]
    dict set late slice_$index [expr {[lindex [dict get $times $pin] 1] + $insertion}]
  }
  set control_names [dict keys [dict filter $times script {name value} {expr {[lindex $value 0] eq "ctl_clk"}}]]
  dict set late ctl_clk [mean_of $times $control_names]
  if {$round == 0} {
    puts "flow: [dict size $times] clock pins timed, for example [lrange [dict keys $times] 0 2]"
    dict for {region names} $groups {
      set found [llength [lmap name $names {expr {[dict exists $times $name] ? 1 : [continue]}}]]
      puts "flow: region $region, $found of [llength $names] sinks timed as registers"
    }
  }
  dict for {group mean} $late {
    if {$mean eq ""} {
      error "no timed clock pin in $group"
    }
  }
  # Keep the first round's latest group as the target, so that an overshoot cannot raise it
  if {$round == 0} {
    set target [tcl::mathfunc::max {*}[dict values $late]]
  }
  puts [format "flow: round %d, target %.1f ps, %s" $round $target \
    [join [lmap {group mean} $late {format "%s %.0f" $group $mean}] ", "]]

  set changed 0
  dict for {group mean} $late {
    set goal [expr {$group eq "ctl_clk" ? $target + $::env(CTS_CONTROL_LAG_PS) : $target}]
    if {$goal - $mean <= $tolerance} {
      continue
    }
    set changed 1
    if {$group eq "ctl_clk"} {
      delay_port ctl_clk $round
    } elseif {[string match slice_* $group]} {
      delay_input [dict get $slice_buffers [string range $group 6 end]] $round
    } else {
      delay_input [dict get $region_roots [string range $group 7 end]] $round
    }
  }
  if {!$changed} {
    break
  }
}
if {$changed} {
  error "the clock groups could not be balanced"
}
detailed_placement
check_placement -verbose
report_clock_skew -setup -corner slow
report_clock_skew -hold -corner slow
report_clock_skew -hold -corner fast
save_stage

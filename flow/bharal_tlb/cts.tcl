# Top clock trees, with ctl_clk balanced against clk

source $::env(PROJECT_ROOT)/flow/common/cts.tcl

# Mean latency of each clock's registers at the slow corner, in ps. The slices are left out, as
# the port budgets leave them out.
proc clock_means {} {
  estimate_parasitics -placement
  set means {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    set total 0.0
    set count 0
    dict for {pin corners} $pins {
      set total [expr {$total + [dict get $corners slow]}]
      incr count
    }
    dict set means $clock [expr {1e12 * $total / $count}]
  }
  return $means
}

# Put a buffer between a clock port and its tree
proc delay_root {port_name serial} {
  set block [ord::get_db_block]
  set root [[$block findBTerm $port_name] getNet]
  set loads [$root getITerms]
  set first [[lindex $loads 0] getInst]
  set master [[ord::get_db] findMaster $::env(CTS_DELAY_BUFFER)]
  set buffer [odb::dbInst_create $block $master clock_delay_${port_name}_$serial]
  set net [odb::dbNet_create $block clock_delay_${port_name}_${serial}_y]
  $net setSigType CLOCK
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  [$buffer findITerm A] connect $root
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}[$first getLocation]
  $buffer setPlacementStatus PLACED
}

# Delay the earlier tree's root until the means of clk and ctl_clk lie within the tolerance.
# Paths between them are timed as one clock, ctl_clk being clk divided by two outside.
set reference [lindex $::env(CTS_BALANCE_CLOCKS) 0]
foreach clock [lrange $::env(CTS_BALANCE_CLOCKS) 1 end] {
  for {set round 0} {$round < 40} {incr round} {
    set means [clock_means]
    set gap [expr {[dict get $means $reference] - [dict get $means $clock]}]
    puts [format "flow: mean latency %s %.1f ps, %s %.1f ps" $reference [dict get $means $reference] \
      $clock [dict get $means $clock]]
    if {abs($gap) <= $::env(CTS_BALANCE_TOLERANCE_PS)} {
      break
    }
    delay_root [expr {$gap > 0 ? $clock : $reference}] $round
  }
  if {abs($gap) > $::env(CTS_BALANCE_TOLERANCE_PS)} {
    error "could not balance $clock against $reference"
  }
  puts "flow: $clock balanced against $reference with $round delay buffers"
}

detailed_placement
check_placement -verbose
save_stage

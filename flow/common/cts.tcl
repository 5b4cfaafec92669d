# Clock tree and timing repair

source $::env(PROJECT_ROOT)/flow/common/procs.tcl
open_stage both
set block [ord::get_db_block]

# Estimate clock wires on M5, where the tree is routed, in place of the platform's mean
set_wire_rc -clock -layer M5

# Take the macros' clock pins off the net, so that the tree builder balances registers only.
# The macros go back on the register tree's leaves below.
set macro_clocks {}
foreach pattern $::env(CTS_DETACHED_MACROS) {
  foreach macro [macros_of $pattern] {
    set pin [$macro findITerm $::env(CTS_MACRO_CLOCK_PIN)]
    set net [$pin getNet]
    if {$net == "NULL"} {
      error "[$macro getName]: clock pin not connected"
    }
    lappend macro_clocks [list $macro $pin [$net getName]]
    $pin disconnect
  }
}
puts "flow: [llength $macro_clocks] macro clock pins taken off the tree"

# Build the tree
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_enable -sink_clustering_size 12 -sink_clustering_max_diameter 20 \
  -repair_clock_nets -balance_levels

# Hang each macro on the nearest leaf buffer of its own clock, so that its clock arrives with the
# registers' and hold at its inputs stays small
set leaves {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_* [$inst getName]] && [[$inst findITerm Y] getNet] != "NULL"} {
    lappend leaves $inst
  }
}
foreach item $macro_clocks {
  lassign $item macro pin net_name
  lassign [$pin getAvgXY] - pin_x pin_y
  set best ""
  set best_distance 1e30
  foreach leaf $leaves {
    if {![string match *_$net_name [[[$leaf findITerm Y] getNet] getName]]} {
      continue
    }
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "[$macro getName]: no leaf buffer of $net_name"
  }
  $pin connect [[$best findITerm Y] getNet]
  puts [format "flow: %s clock on %s, %.1f um away" [$macro getName] [$best getName] [um $best_distance]]
}

# Split the leaf nets that the tree builder spread wide
source $::env(PROJECT_ROOT)/flow/common/clock_leaves.tcl
split_clock_leaves $::env(CTS_LEAF_SPAN_UM)

# Leaf clusters span 20 um at most: on the slice of f1a2220 the leaves of the gated replay trees
# (30 um clusters) reached 66 ps of slew at TT on their far sinks, from 16 ps at the buffer, so the
# wire's resistance, not the buffer, set it. Clock nets keep twice the spacing on M4 to M6, at the
# default width: at double width the slice of b4167ff kept 396 rectangle-only markers on M4 and M5
# after twelve detailed-route passes.
create_ndr -name clock_2s -spacing {M4 0.048 M5 0.048 M6 0.064}
assign_ndr -ndr clock_2s -all_clocks

# Time with the tree from here on. The constraints are read again, since the port budgets
# count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
detailed_placement
estimate_parasitics -placement
report_clock_skew -setup -corner slow
report_clock_skew -hold -corner slow
report_clock_skew -hold -corner fast

save_stage


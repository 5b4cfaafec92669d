# Clock leaf splitting

# Split the leaf nets that the tree builder spread wide. Below a clock gate it does not cluster
# the sinks: on the slice of cd61f39 (slice-route-6) the leaves of the replay-entry gates drove 6
# to 8 registers over 95 to 120 um (half-perimeter), and their far sinks read up to 76.7 ps of
# slew at TT against 60. Each such leaf's sinks are parted into groups of at most
# CTS_LEAF_SPAN_UM, and each group but the one nearest the leaf buffer gets a copy of that buffer,
# driven from the same net, so the number of buffers from the root stays the same.
proc clock_sink_groups {points count} {
  # Lloyd's k-means from an even split along the longer axis; points are {x y item}
  set xs [lmap p $points {lindex $p 0}]
  set ys [lmap p $points {lindex $p 1}]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
    ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
  set sorted [lsort -real -index $axis $points]
  set centres {}
  for {set g 0} {$g < $count} {incr g} {
    set p [lindex $sorted [expr {int(($g + 0.5) * [llength $sorted] / $count)}]]
    lappend centres [lrange $p 0 1]
  }
  for {set round 0} {$round < 20} {incr round} {
    set groups [lrepeat $count {}]
    foreach p $points {
      set best 0
      set best_distance 1e30
      for {set g 0} {$g < $count} {incr g} {
        lassign [lindex $centres $g] cx cy
        set distance [expr {abs([lindex $p 0] - $cx) + abs([lindex $p 1] - $cy)}]
        if {$distance < $best_distance} {
          set best $g
          set best_distance $distance
        }
      }
      lset groups $best [concat [lindex $groups $best] [list $p]]
    }
    set moved {}
    foreach group $groups centre $centres {
      if {[llength $group] == 0} {
        lappend moved $centre
        continue
      }
      set sx 0.0
      set sy 0.0
      foreach p $group {
        set sx [expr {$sx + [lindex $p 0]}]
        set sy [expr {$sy + [lindex $p 1]}]
      }
      lappend moved [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
    }
    if {$moved eq $centres} {
      break
    }
    set centres $moved
  }
  set result {}
  foreach group $groups centre $centres {
    if {[llength $group]} {
      lappend result [list $centre $group]
    }
  }
  return $result
}

proc split_clock_leaves {span_um} {
  set block [ord::get_db_block]
  set span [expr {$span_um * [$block getDbUnitsPerMicron]}]
  set split 0
  set added 0
  set moved 0
  foreach net [$block getNets] {
    set driver ""
    set sinks {}
    set leaf 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        lappend sinks $iterm
        set master [[$iterm getInst] getMaster]
        if {([string match BUF* [$master getName]] && ![string match clkload* [[$iterm getInst] getName]])
            || [$master isBlock]} {
          set leaf 0
        }
      }
    }
    if {$driver eq "" || !$leaf || [llength $sinks] < 2} {
      continue
    }
    set buffer [$driver getInst]
    if {![string match clkbuf_* [$buffer getName]]} {
      continue
    }
    set input [[$buffer findITerm A] getNet]
    if {$input eq "NULL"} {
      continue
    }
    # Registers and gates form the groups; the tree builder's dummy loads stay on the first
    set points {}
    set loads {}
    foreach iterm $sinks {
      if {[string match clkload* [[$iterm getInst] getName]]} {
        lappend loads $iterm
        continue
      }
      lassign [$iterm getAvgXY] - x y
      lappend points [list $x $y $iterm]
    }
    if {[llength $points] < 2} {
      continue
    }
    set xs [lmap p $points {lindex $p 0}]
    set ys [lmap p $points {lindex $p 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$width + $height <= $span} {
      # A narrow leaf whose buffer stands apart, beside a dummy load, moves among its sinks. On
      # slice-route-7 eleven replay-entry leaves stood about 45 um from registers that lay within
      # 17 um of each other, and those read 64.2 ps of clock slew at TT (slice-signoff-6).
      lassign [[$buffer findITerm Y] getAvgXY] - bx by
      set farthest 0
      foreach p $points {
        set farthest [expr {max($farthest, abs([lindex $p 0] - $bx) + abs([lindex $p 1] - $by))}]
      }
      if {$farthest > $span / 2} {
        set master [$buffer getMaster]
        set x [expr {int(([tcl::mathop::+ {*}$xs]) / [llength $xs]) - [$master getWidth] / 2}]
        set y [expr {int(([tcl::mathop::+ {*}$ys]) / [llength $ys]) - [$master getHeight] / 2}]
        $buffer setLocation $x $y
        foreach iterm $loads {
          [$iterm getInst] setLocation [expr {$x + [$master getWidth]}] $y
        }
        incr moved
      }
      continue
    }
    # More groups until each spans at most the limit
    set count [expr {min([llength $points], int(ceil(($width + $height) / $span)))}]
    while 1 {
      set groups [clock_sink_groups $points $count]
      set widest 0
      foreach group $groups {
        set gx [lmap p [lindex $group 1] {lindex $p 0}]
        set gy [lmap p [lindex $group 1] {lindex $p 1}]
        set widest [expr {max($widest, [tcl::mathfunc::max {*}$gx] - [tcl::mathfunc::min {*}$gx]
          + [tcl::mathfunc::max {*}$gy] - [tcl::mathfunc::min {*}$gy])}]
      }
      if {$widest <= $span || $count >= [llength $points]} {
        break
      }
      incr count
    }
    # The group nearest the buffer keeps it, and the buffer moves to that group's centre
    lassign [$buffer getLocation] bx by
    set nearest 0
    set nearest_distance 1e30
    for {set g 0} {$g < [llength $groups]} {incr g} {
      lassign [lindex $groups $g 0] cx cy
      set distance [expr {abs($cx - $bx) + abs($cy - $by)}]
      if {$distance < $nearest_distance} {
        set nearest $g
        set nearest_distance $distance
      }
    }
    set master [$buffer getMaster]
    set half_w [expr {[$master getWidth] / 2}]
    set half_h [expr {[$master getHeight] / 2}]
    for {set g 0} {$g < [llength $groups]} {incr g} {
      lassign [lindex $groups $g] centre members
      lassign $centre cx cy
      set x [expr {int($cx) - $half_w}]
      set y [expr {int($cy) - $half_h}]
      if {$g == $nearest} {
        # The dummy loads go with the buffer, so that they add no wire to the leaf
        $buffer setLocation $x $y
        foreach iterm $loads {
          [$iterm getInst] setLocation [expr {$x + 2 * $half_w}] $y
        }
        continue
      }
      set name "[$buffer getName]_split$g"
      set copy [odb::dbInst_create $block $master $name]
      set copy_net [odb::dbNet_create $block "[$net getName]_split$g"]
      $copy_net setSigType CLOCK
      [$copy findITerm A] connect $input
      [$copy findITerm Y] connect $copy_net
      foreach p $members {
        set iterm [lindex $p 2]
        $iterm disconnect
        $iterm connect $copy_net
      }
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      incr added
    }
    incr split
  }

  # Registers that hang on a branch net beside its buffers get a leaf buffer of their own, like
  # the branch's other registers. The tree builder put u_fill/write_data[56] on a branch of the
  # fill data gate on slice-route-7, one buffer ahead of the rest: port skew 72 ps at SS.
  set leafed 0
  foreach net [$block getNets] {
    set driver ""
    set buffers {}
    set registers {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      if {[$iterm isOutputSignal]} {
        set driver $inst
      } elseif {[string match clkload* [$inst getName]] || [string match ICG* $name]} {
        continue
      } elseif {[string match BUF* $name]} {
        lappend buffers $inst
      } elseif {[[$inst getMaster] isSequential]} {
        lappend registers $iterm
      }
    }
    if {$driver eq "" || ![string match clkbuf_* [$driver getName]] || [llength $buffers] == 0 ||
        [llength $registers] == 0} {
      continue
    }
    set master [[lindex $buffers 0] getMaster]
    set leaf [odb::dbInst_create $block $master "[$driver getName]_leaf"]
    set leaf_net [odb::dbNet_create $block "[$net getName]_leaf"]
    $leaf_net setSigType CLOCK
    [$leaf findITerm A] connect $net
    [$leaf findITerm Y] connect $leaf_net
    set sx 0
    set sy 0
    foreach iterm $registers {
      lassign [$iterm getAvgXY] - x y
      incr sx $x
      incr sy $y
      $iterm disconnect
      $iterm connect $leaf_net
    }
    $leaf setLocation [expr {$sx / [llength $registers] - [$master getWidth] / 2}] \
      [expr {$sy / [llength $registers] - [$master getHeight] / 2}]
    $leaf setPlacementStatus PLACED
    incr leafed [llength $registers]
  }
  global_connect
  puts "flow: $split clock leaf nets over $span_um um split, $added leaf buffers added, $moved moved among their sinks, $leafed branch registers on leaves of their own"
}

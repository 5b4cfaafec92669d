# One flat session of the hold_trim stage, sourced by scripts/checks/flat_timing.tcl through its
# FLAT_EDIT hook once the unit is linked, its parasitics read and the mode's constraints applied.
#
# TRIM_PHASE selects the work:
#   probe   write, for each hold cell of the top, the worst hold slack through its output and its
#           delay (ps), as "name slack delay" ("-" for a cell on no constrained path)
#   greedy  take the cells of TRIM_ORDER in turn; a cell goes where every endpoint that it
#           reaches, with the cells taken before it already gone, keeps TRIM_MARGIN_PS of hold
#           slack once the cell's own delay is gone too. A cell that goes has its delay set to zero
#           (sta::set_assigned_delay, sta's form of SDC's set_annotated_delay), so that the
#           cells after it are judged with it gone. Writes the names of the cells that go.
#   verify  set the delays of the cells of TRIM_REMOVE to zero and write the least hold
#           slack through them and the session's worst hold slack, before and after
# The output is TRIM_OUT. Hold cells are those that hold repair names hold<N>, outside the slices.

set phase $::env(TRIM_PHASE)
set trim_out $::env(TRIM_OUT)
set margin $::env(TRIM_MARGIN_PS)

proc trim_stop {message} {
  puts "FAIL hold_trim $::corner $::mode: $message"
  exit 1
}

# The hold cells with their input and output pins, by name. Names with a slash are flat names
# of the top, escaped in its netlist, so pins are found from the cell, not by name.
set hold_cells [dict create]
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  if {![regexp {(^|/)hold\d+$} $name] || [string match u_slice* $name]} {
    continue
  }
  set a ""
  set y ""
  foreach pin [get_pins -of_objects $cell] {
    switch [get_property $pin lib_pin_name] {
      A { set a $pin }
      Y { set y $pin }
    }
  }
  if {$a eq "" || $y eq ""} {
    trim_stop "hold cell $name has no A and Y pins"
  }
  dict set hold_cells $name [list $a $y]
}
puts "hold_trim $::corner $::mode: $phase over [dict size $hold_cells] hold cells, margin $margin ps"
if {[dict size $hold_cells] == 0} {
  trim_stop "no hold cells found"
}

# Worst hold slack through a pin, or "" where no constrained path passes it
proc pin_hold_slack {pin} {
  set slack [get_property $pin slack_min]
  if {$slack eq "" || abs($slack) > 1e20} {
    return ""
  }
  return $slack
}

# A buffer's delay on the earliest arrival, the larger of its rising and falling edges
proc cell_delay {a y} {
  set delay 0.0
  foreach edge {rise fall} {
    set in [get_property $a arrival_min_$edge]
    set out [get_property $y arrival_min_$edge]
    if {$in eq "" || $out eq "" || abs($in) > 1e20 || abs($out) > 1e20} {
      continue
    }
    set delay [expr {max($delay, $out - $in)}]
  }
  return $delay
}

proc read_names {path} {
  if {![file exists $path]} {
    trim_stop "$path is missing"
  }
  set file [open $path]
  set names [split [string trim [read $file]] "\n"]
  close $file
  return [lsearch -all -inline -not -exact $names ""]
}

set start [clock seconds]
set file [open $trim_out.tmp w]
switch $phase {
  probe {
    dict for {name pins} $hold_cells {
      lassign $pins a y
      set slack [pin_hold_slack $y]
      if {$slack eq ""} {
        puts $file "$name - -"
      } else {
        puts $file [format "%s %.3f %.3f" $name $slack [cell_delay $a $y]]
      }
    }
  }
  greedy {
    # The endpoints' hold slack is read after each cell goes. sta updates arrivals at once after
    # a delay changes, but the required times at pins ahead of the change stay as they were (a
    # first version of this phase read the slack at each cell's output and took cells in series
    # that together left -2.8 ps). An endpoint's required time follows from its clock alone, so
    # the endpoints' slack is right. A cell goes where every endpoint that it reaches keeps the
    # margin after losing the cell's delay, whether or not its worst path runs through the cell.
    set taken 0
    set order [read_names $::env(TRIM_ORDER)]
    foreach name $order {
      if {![dict exists $hold_cells $name]} {
        trim_stop "$name of the order is not a hold cell of this netlist"
      }
      lassign [dict get $hold_cells $name] a y
      set delay [cell_delay $a $y]
      set keep 0
      foreach endpoint [get_fanout -from $y -endpoints_only -flat] {
        set slack [pin_hold_slack $endpoint]
        if {$slack ne "" && $slack - $delay < $margin} {
          set keep 1
          break
        }
      }
      if {$keep} {
        continue
      }
      sta::set_assigned_delay -cell -from $a -to $y 0
      puts $file $name
      incr taken
      if {$taken % 100 == 0} {
        puts "hold_trim $::corner $::mode: $taken cells taken, [expr {[clock seconds] - $start}] s"
      }
    }
    puts "hold_trim $::corner $::mode: $taken of [llength $order] cells can go"
  }
  verify {
    set remove [read_names $::env(TRIM_REMOVE)]
    set before [worst_slack -min]
    foreach name $remove {
      if {![dict exists $hold_cells $name]} {
        trim_stop "$name of the list is not a hold cell of this netlist"
      }
      lassign [dict get $hold_cells $name] a y
      sta::set_assigned_delay -cell -from $a -to $y 0
    }
    # Time the whole design again rather than trust the incremental update
    sta::delays_invalid
    set after [worst_slack -min]
    set least ""
    set least_name ""
    foreach name $remove {
      set slack [pin_hold_slack [lindex [dict get $hold_cells $name] 1]]
      if {$slack ne "" && ($least eq "" || $slack < $least)} {
        set least $slack
        set least_name $name
      }
    }
    puts $file [format "cells %d wns_before %.3f wns_after %.3f least %s %s" [llength $remove] \
      $before $after [expr {$least eq "" ? "-" : [format %.3f $least]}] $least_name]
  }
  default {
    trim_stop "unknown phase $phase"
  }
}
close $file
file rename -force $trim_out.tmp $trim_out
puts "hold_trim $::corner $::mode: $phase done in [expr {[clock seconds] - $start}] s"
exit 0

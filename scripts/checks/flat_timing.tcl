# Flat timing of the unit

proc stop {message} {
  puts "FAIL flat $::corner $::mode: $message"
  exit 1
}

# Read the session's settings
set corner $::env(FLAT_CORNER)
set mode $::env(SIGNOFF_MODE)
set dev [expr {$::env(FLAT_DEV) eq "1"}]
set out $::env(FLAT_OUT)
set libraries $::env(FLAT_LIBS)
set slice_netlist $::env(FLAT_SLICE_NETLIST)
set top_netlist $::env(FLAT_TOP_NETLIST)
set slice_spef $::env(FLAT_SLICE_SPEF)
set top_spef $::env(FLAT_TOP_SPEF)
set slices $::env(FLAT_SLICES)
set sdc $::env(FLAT_SDC)
set paths $::env(FLAT_PATHS)
file mkdir $out

# Check the inputs before reading anything
if {![llength $libraries]} {
  stop "no libraries given"
}
foreach path [concat $libraries [list $slice_netlist $top_netlist $sdc]] {
  if {![file exists $path]} {
    stop "$path is missing"
  }
}
set parasitics {}
foreach {level path} [list slice $slice_spef top $top_spef] {
  if {$path ne "" && [file exists $path]} {
    lappend parasitics $path
  } elseif {$dev} {
    set reason [expr {$path eq "" ? "no SPEF given" : "$path does not exist"}]
    puts "flat $corner $mode: parasitics are missing for the $level ($reason), its wires have no delay (development run)"
  } else {
    stop "parasitics are missing for the $level: '$path' does not exist"
  }
}
if {[llength $parasitics] == 1} {
  stop "only one level has parasitics ([lindex $parasitics 0]), which would time a mix of wired and unwired nets"
}

# Read the libraries of this corner and the fakeram's typical view
puts "flat $corner $mode: reading [llength $libraries] libraries"
foreach lib $libraries {
  read_liberty $lib
}

# Link the top with the slice netlist in place of its abstract
puts "flat $corner $mode: reading $slice_netlist and $top_netlist"
read_verilog $slice_netlist
read_verilog $top_netlist
link_design bharal_tlb

# Allow black boxes only for cells without logic
set unknown {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical] || [get_property $cell liberty_cell] ne "NULL"} {
    continue
  }
  set reference [get_property $cell ref_name]
  set physical 0
  foreach pattern $::env(FLAT_PHYSICAL_CELLS) {
    if {[string match $pattern $reference]} {
      set physical 1
    }
  }
  if {!$physical} {
    lappend unknown "[get_full_name $cell] ($reference)"
  }
}
if {[llength $unknown]} {
  puts "cells without a Liberty view:"
  foreach item [lrange $unknown 0 9] {
    puts "  $item"
  }
  stop "[llength $unknown] cells have no Liberty view and would be left out of timing"
}

# Check that the slice instances are the only ones and are flat netlists, not abstracts
set found [lsort [lmap cell [get_cells -hierarchical -filter "ref_name == tlb_slice"] {get_full_name $cell}]]
if {$found ne [lsort $slices]} {
  stop "slice instances are {$found}, expected {$slices}"
}
set slice_cells {}
foreach slice $slices {
  if {![get_property [get_cells $slice] is_hierarchical]} {
    stop "$slice is linked to a Liberty cell, not to the slice netlist"
  }
  lappend slice_cells [llength [get_cells -quiet $slice/*]]
}
if {[lindex [lsort -integer $slice_cells] 0] == 0 || [llength [lsort -unique $slice_cells]] != 1} {
  stop "the slices hold {$slice_cells} cells, expected one count above zero"
}
puts "flat $corner $mode: linked, [llength [get_cells -hierarchical *]] instances, [lindex $slice_cells 0] in each slice"

# Read each slice's parasitics under its instance, then the top's
if {[llength $parasitics]} {
  foreach slice $slices {
    puts "flat $corner $mode: reading $slice_spef for $slice"
    read_spef -path $slice $slice_spef
  }
  puts "flat $corner $mode: reading $top_spef"
  read_spef $top_spef
  report_parasitic_annotation -report_unannotated > $out/annotation.rpt
  set file [open $out/annotation.rpt]
  set annotation [read $file]
  close $file
  if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} \
      $annotation -> unannotated listed partial]} {
    stop "could not read the parasitic annotation report $out/annotation.rpt"
  }

  # Pass a driver without parasitics only where it drives nothing, such as an unused top port
  set idle 0
  set missing {}
  foreach line [split [string trim $listed] "\n"] {
    set name [string trim $line]
    if {[llength [get_ports -quiet $name]]} {
      set loads [llength [get_pins -quiet -of_objects [get_nets -quiet $name]]]
    } else {
      # A pin on no net, such as the output of a clock tree's dummy load (clkload*), drives
      # nothing; sta then gives the net as NULL
      set net [get_nets -quiet -of_objects [get_pins $name]]
      if {$net eq "" || $net eq "NULL"} {
        set loads 0
      } else {
        set loads [expr {[llength [get_pins -quiet -of_objects $net]] - 1}]
      }
    }
    if {$loads == 0} {
      incr idle
    } else {
      lappend missing $name
    }
  }
  puts "flat $corner $mode: [llength $missing] drivers without parasitics, $idle unconnected ones left out, $partial partially annotated"
  if {[llength $missing] || $partial > 0} {
    stop "[llength $missing] drivers without parasitics and $partial partly without, see $out/annotation.rpt"
  }
}

# Apply the top's constraints in this mode. Clocks are propagated once the tree is built;
# the development netlists come from placement and have no tree, so their clocks stay ideal.
set ::clock_tree_built [expr {!$dev}]
if {$dev} {
  puts "flat $corner $mode: ideal clocks, the placed databases have no clock tree (development run)"
}
puts "flat $corner $mode: reading $sdc"
if {[catch {source $sdc} message]} {
  stop "$sdc: $message"
}

# Derate the fakeram macros by 10%, as constraints/tlb_slice.sdc does: the top's file never sees
# them, and they have only a typical view, which is read at every corner.
set macro_cells [get_lib_cells -quiet {*/fakeram7_64x256 */fakeram_256x64}]
if {[llength $macro_cells] != 2} {
  stop "found [llength $macro_cells] of the two fakeram Liberty cells to derate"
}
set_timing_derate -early -cell_delay 0.90 $macro_cells
set_timing_derate -late -cell_delay 1.10 $macro_cells

# Apply a run-time edit, for the failing cases
if {[info exists ::env(FLAT_EDIT)] && $::env(FLAT_EDIT) ne ""} {
  puts "flat $corner $mode: applying $::env(FLAT_EDIT)"
  source $::env(FLAT_EDIT)
}

# Time setup and hold
puts "flat $corner $mode: timing"
set start [clock seconds]
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
puts "flat $corner $mode: timed in [expr {[clock seconds] - $start}] s"

# Write the worst paths
report_checks -path_delay max -group_path_count $paths -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count $paths -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $out/hold.rpt
report_tns > $out/summary.rpt
report_wns >> $out/summary.rpt
report_worst_slack -max >> $out/summary.rpt
report_worst_slack -min >> $out/summary.rpt

# Judge each side; an unconstrained design has nothing to pass
set failed 0
set summary [open $out/summary.txt w]
foreach {check wns tns} [list setup $setup_wns $setup_tns hold $hold_wns $hold_tns] {
  if {$wns > 1e20} {
    puts "FAIL flat $corner $mode: $check has no timed endpoint"
    set failed 1
    continue
  }
  set line [format "%s wns %.1f ps tns %.1f ps" $check $wns $tns]
  puts $summary "$corner $mode $line"
  if {$wns < 0} {
    puts "FAIL flat $corner $mode: $line"
    set failed 1
  } else {
    puts "ok   flat $corner $mode: $line"
  }
}
close $summary
if {$dev} {
  puts "flat $corner $mode: development run, not a sign-off figure"
}
exit $failed

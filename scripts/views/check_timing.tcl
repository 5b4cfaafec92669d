# Timing of one level's views in one mode at one corner

set level $::env(VIEWS_LEVEL)
set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set side $::env(VIEWS_SIDE)
set libraries $::env(VIEWS_LIBS)
set netlist $::env(VIEWS_NETLIST)
set spef $::env(VIEWS_SPEF)
set sdc $::env(VIEWS_SDC)
foreach path [concat $libraries [list $netlist $spef $sdc]] {
  if {![file exists $path]} {
    puts "FAIL views-check $level $mode $corner: $path is missing"
    exit 1
  }
}

# Read the corner's libraries and link the netlist
puts "views-check $level $mode $corner: reading [llength $libraries] libraries"
foreach lib $libraries {
  read_liberty $lib
}
puts "views-check $level $mode $corner: reading $netlist"
read_verilog $netlist
link_design $level

# Check that every cell has a Liberty view
set unknown {}
foreach cell [get_cells -hierarchical *] {
  if {![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] eq "NULL"} {
    lappend unknown "[get_full_name $cell] ([get_property $cell ref_name])"
  }
}
if {[llength $unknown]} {
  puts "FAIL views-check $level $mode $corner: [llength $unknown] cells have no Liberty view, such as [lindex $unknown 0]"
  exit 1
}

# Read the parasitics and check that they are this netlist's
puts "views-check $level $mode $corner: reading $spef"
read_spef $spef
set annotation [sta::redirect_string_begin; report_parasitic_annotation -report_unannotated; sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} \
    $annotation -> unannotated listed partial]} {
  puts "FAIL views-check $level $mode $corner: could not read the parasitic annotation report"
  exit 1
}

# Pass a driver without parasitics only where it drives nothing, such as a clock tree's dummy load
set idle 0
set missing {}
foreach line [split [string trim $listed] "\n"] {
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  if {[llength [get_ports -quiet $name]]} {
    set loads [llength [get_pins -quiet -of_objects [get_nets -quiet $name]]]
  } else {
    set net [get_nets -quiet -of_objects [get_pins $name]]
    set loads [expr {$net in {"" NULL} ? 0 : [llength [get_pins -quiet -of_objects $net]] - 1}]
  }
  if {$loads == 0} {
    incr idle
  } else {
    lappend missing $name
  }
}
puts "views-check $level $mode $corner: [llength $missing] drivers without parasitics, $idle unconnected ones left out, $partial partially annotated"
if {[llength $missing] || $partial > 0} {
  puts "FAIL views-check $level $mode $corner: $spef does not annotate this netlist, such as [lindex $missing 0]"
  exit 1
}

# Constrain in this mode
puts "views-check $level $mode $corner: reading $sdc"
read_sdc $sdc

# Time as sign-off does
# Sign-off sets these outside the constraints, so no SDC carries them.
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Report the worst path and its slack in ns
set_cmd_units -time ns
set path_delay [dict get {setup max hold min} $side]
set slack [worst_slack -$path_delay]
if {$slack > 1e20} {
  puts "FAIL views-check $level $mode $corner: no $side check was timed"
  exit 1
}
report_checks -path_delay $path_delay -format full_clock_expanded -digits 2 > $::env(VIEWS_REPORT)
puts [format "views-check %s %s %s %s %.6f ns" $level $mode $corner $side $slack]

# Pins and area of one level's LEF and Liberty views

set level $::env(VIEWS_LEVEL)
set lefs $::env(VIEWS_CELL_LEFS)
set view_lef $::env(VIEWS_VIEW_LEF)
set libraries $::env(VIEWS_VIEW_LIBS)
foreach path [concat $lefs [list $view_lef] $libraries] {
  if {![file exists $path]} {
    puts "FAIL views-check $level pins: $path is missing"
    exit 1
  }
}

# Read the technology, the cells and the view
foreach lef $lefs {
  read_lef $lef
}
read_lef $view_lef
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
  puts "FAIL views-check $level pins: $view_lef has no macro $level"
  exit 1
}
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set lef_area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
set lef_pins {}
set supply_pins {}
set supplies {}
foreach pin [$master getMTerms] {
  if {[$pin getSigType] in {POWER GROUND}} {
    lappend supply_pins [$pin getName]
    lappend supplies "[$pin getName] [string tolower [$pin getSigType]] [llength [$pin getMPins]] ports"
  } else {
    lappend lef_pins [$pin getName]
  }
}
set lef_pins [lsort $lef_pins]
set obstructions [llength [$master getObstructions]]
puts [format "views-check %s pins: LEF %d signal pins, %.3f um2, %d obstructions, supplies: %s" \
  $level [llength $lef_pins] $lef_area $obstructions [join $supplies ", "]]

# Check the supply pins
set failed 0
if {![llength $supplies]} {
  puts "FAIL views-check $level pins: $view_lef has no supply pin"
  set failed 1
}

# Compare each Liberty view's signal pins with the LEF's
foreach path $libraries {
  set file [open $path]
  set head [read $file 4096]
  close $file
  if {![regexp {library\s*\(\s*"?([^")\s]+)} $head -> name]} {
    puts "FAIL views-check $level pins: $path names no library"
    set failed 1
    continue
  }
  read_liberty $path
  set library [sta::find_liberty $name]
  set cell [$library find_liberty_cell $level]
  if {$cell eq "NULL"} {
    puts "FAIL views-check $level pins: $path has no cell $level"
    set failed 1
    continue
  }
  set lib_pins {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        lappend lib_pins [[$members next] name]
      }
      $members finish
    } else {
      lappend lib_pins [$port name]
    }
  }
  $ports finish

  # Leave out supply pins, which the timing model writes as plain inputs or not at all
  set listed_supplies {}
  foreach pin $supply_pins {
    set at [lsearch -exact $lib_pins $pin]
    if {$at >= 0} {
      set lib_pins [lreplace $lib_pins $at $at]
      lappend listed_supplies $pin
    }
  }
  set lib_pins [lsort $lib_pins]
  set lib_area [get_property [get_lib_cells $name/$level] area]
  puts [format "views-check %s pins: %s %d signal pins, area %.3f um2%s" $level [file tail $path] [llength $lib_pins] \
    $lib_area [expr {[llength $listed_supplies] ? ", supplies [join $listed_supplies { and }] as signal pins" : ""}]]

  # Compare the sets
  set only_lef {}
  foreach pin $lef_pins {
    if {[lsearch -sorted -exact $lib_pins $pin] < 0} {
      lappend only_lef $pin
    }
  }
  set only_lib {}
  foreach pin $lib_pins {
    if {[lsearch -sorted -exact $lef_pins $pin] < 0} {
      lappend only_lib $pin
    }
  }
  if {[llength $only_lef] || [llength $only_lib]} {
    puts "FAIL views-check $level pins: [file tail $path] misses [llength $only_lef] of the LEF's signal pins {[lrange $only_lef 0 4]} and has [llength $only_lib] that the LEF lacks {[lrange $only_lib 0 4]}"
    set failed 1
  } else {
    puts "ok   views-check $level pins: [file tail $path] has the LEF's signal pins"
  }
}
exit $failed

# Utilization of one level

set level $::env(CHECK_LEVEL)
set database $::env(CHECK_DB)
set limit $::env(UTILIZATION_MAX)
set report $::env(CHECK_OUT)/$level.rpt
if {![string is double -strict $limit]} {
  puts "FAIL utilization $level: limit '$limit' is not a number"
  exit 1
}

if {![file exists $database]} {
  puts "FAIL utilization $level: $database is missing"
  exit 1
}
puts "utilization $level: reading $database"
read_db $database
set block [ord::get_db_block]
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  puts "utilization $level: applying $::env(CHECK_EDIT)"
  source $::env(CHECK_EDIT)
}
set micron [$block getDbUnitsPerMicron]

# Sum macros, cells with taps, and fill, which is left out
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($micron * $micron)}]
set macro_area 0.0
set macro_count 0
set cell_area 0.0
set cell_count 0
set fill_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($micron * $micron)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macro_count
  } elseif {[$master getType] eq "CORE_SPACER"} {
    set fill_area [expr {$fill_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
if {$core_area <= 0 || $cell_count == 0 || $core_area <= $macro_area} {
  puts [format "FAIL utilization %s: core %.1f um2, macros %.1f um2, %d cells: nothing to measure" \
    $level $core_area $macro_area $cell_count]
  exit 1
}

# Measure the whole figure and the standard cells' share of the core left by the macros
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set cell_utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
set file [open $report w]
puts $file "database $database"
puts $file [format "core %.1f um2" $core_area]
puts $file [format "macros %d, %.1f um2" $macro_count $macro_area]
puts $file [format "cells with taps %d, %.1f um2" $cell_count $cell_area]
puts $file [format "fillers and decaps %.1f um2, left out" $fill_area]
puts $file [format "utilization %.1f%% (cells with taps, plus macros, over the core), limit %s%%" $utilization $limit]
puts $file [format "standard-cell utilization %.1f%% (cells with taps over the core less the macros)" $cell_utilization]
close $file
puts "utilization $level: wrote $report"
puts [format "utilization %s: standard cells %.1f%% of the core outside the macros (%.1f um2 of %.1f um2)" \
  $level $cell_utilization $cell_area [expr {$core_area - $macro_area}]]

set message [format "%.1f%% (cells %.1f um2, macros %.1f um2, core %.1f um2), limit %s%%" \
  $utilization $cell_area $macro_area $core_area $limit]
if {$utilization > $limit} {
  puts "FAIL utilization $level: $message"
  exit 1
}
puts "ok   utilization $level: $message"

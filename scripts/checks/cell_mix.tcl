# SLVT share and hold cells of one level

set level $::env(CHECK_LEVEL)
set database $::env(CHECK_DB)
set slvt_limit $::env(CELL_MIX_SLVT_MAX)
set slvt_count_limit $::env(CELL_MIX_SLVT_COUNT_MAX)
set hold_limit $::env(CELL_MIX_HOLD_MAX)
set report $::env(CHECK_OUT)/$level.rpt
foreach limit [list $slvt_limit $slvt_count_limit $hold_limit] {
  if {![string is double -strict $limit]} {
    puts "FAIL cell-mix $level: limit '$limit' is not a number"
    exit 1
  }
}

if {![file exists $database]} {
  puts "FAIL cell-mix $level: $database is missing"
  exit 1
}
puts "cell-mix $level: reading $database"
read_db $database
set block [ord::get_db_block]
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  puts "cell-mix $level: applying $::env(CHECK_EDIT)"
  source $::env(CHECK_EDIT)
}
set micron [$block getDbUnitsPerMicron]

# Sort the standard cells by Vt and pick out the hold cells. Taps, fillers and decaps carry no
# logic and are left out of the share, as are the macros.
set physical_types {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
set cell_area 0.0
set cell_count 0
set vt_area [dict create R 0.0 L 0.0 SL 0.0 SRAM 0.0]
set vt_count [dict create R 0 L 0 SL 0 SRAM 0]
set hold_area 0.0
set hold_count 0
set hold_masters [dict create]
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in $physical_types} {
    continue
  }
  set name [$master getName]
  if {![regexp {_ASAP7_75t_(R|L|SL|SRAM)$} $name -> vt]} {
    lappend unknown $name
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($micron * $micron)}]
  set cell_area [expr {$cell_area + $area}]
  incr cell_count
  dict set vt_area $vt [expr {[dict get $vt_area $vt] + $area}]
  dict incr vt_count $vt

  # Hold repair names its buffers and delay cells hold<N>, under the instance's hierarchy if any;
  # the flow's own hold stages name theirs eco_hold_<N> and hold_fix_<N>. The HB delay cells serve
  # only hold, whatever their name. (Until the hold_trim stage of top-route-10 the check counted
  # hold<N> alone and left out the top's 47 eco_hold_ and 1 hold_fix_ cells of top-route-8.)
  if {[regexp {(^|/)(hold|eco_hold_|hold_fix_)\d+$} [$inst getName]] || [string match HB* $name]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
    dict incr hold_masters $name
  }
}
if {[llength $unknown]} {
  puts "FAIL cell-mix $level: [llength $unknown] cells of no known Vt, such as [lindex [lsort -unique $unknown] 0]"
  exit 1
}
if {$cell_count == 0} {
  puts "FAIL cell-mix $level: no standard cells in $database"
  exit 1
}

# Write the report
set slvt_share [expr {100.0 * [dict get $vt_area SL] / $cell_area}]
set slvt_count_share [expr {100.0 * [dict get $vt_count SL] / $cell_count}]
set hold_share [expr {100.0 * $hold_area / $cell_area}]
set file [open $report w]
puts $file "database $database"
puts $file [format "standard cells %d, %.1f um2 (taps, fillers, decaps and macros left out)" $cell_count $cell_area]
foreach vt {SL L R SRAM} {
  puts $file [format "vt %-4s %6d cells %10.1f um2 %5.1f%% of area" $vt [dict get $vt_count $vt] \
    [dict get $vt_area $vt] [expr {100.0 * [dict get $vt_area $vt] / $cell_area}]]
}
puts $file [format "slvt share %.1f%% of area, limit %s%%" $slvt_share $slvt_limit]
puts $file [format "slvt share %.1f%% of cells, limit %s%%" $slvt_count_share $slvt_count_limit]
puts $file [format "hold cells %d, %.1f um2, %.2f%% of area, limit %s%%" $hold_count $hold_area $hold_share $hold_limit]
dict for {name count} $hold_masters {
  puts $file "  $name $count"
}
close $file
puts "cell-mix $level: wrote $report"

# Judge the figures
set failed 0
foreach {check share limit unit} [list slvt-area $slvt_share $slvt_limit "standard-cell area" \
    slvt-cells $slvt_count_share $slvt_count_limit "standard cells"] {
  set message [format "%.1f%% of %s in SLVT, limit %s%%" $share $unit $limit]
  if {$share > $limit} {
    puts "FAIL cell-mix $level $check: $message"
    set failed 1
  } else {
    puts "ok   cell-mix $level $check: $message"
  }
}
set message [format "%d hold cells, %.1f um2, %.2f%% of standard-cell area, limit %s%%" \
  $hold_count $hold_area $hold_share $hold_limit]
if {$hold_share > $hold_limit} {
  puts "FAIL cell-mix $level hold: $message"
  set failed 1
} else {
  puts "ok   cell-mix $level hold: $message"
}
if {$hold_count == 0} {
  puts "cell-mix $level: note: no hold cells, so hold repair has not run or added nothing"
}
exit $failed

# Slice macro placement

source $::env(PROJECT_ROOT)/flow/common/procs.tcl
open_stage

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_right [um [$core xMax]]
set core_top [um [$core yMax]]
set halo $::env(MACRO_HALO)

set descriptors [macros_of fakeram7_64x256]
set banks [macros_of fakeram_256x64]
if {[llength $descriptors] != 1 || [llength $banks] != 8} {
  error "expected 1 descriptor macro and 8 banks, found [llength $descriptors] and [llength $banks]"
}

# Place the descriptor macro at the west end, flush with the north edge, pins facing east
set desc [lindex $descriptors 0]
set desc_width [um [[$desc getMaster] getWidth]]
set desc_height [um [[$desc getMaster] getHeight]]
set desc_x [expr {$core_left + $::env(INPUT_COLUMN)}]
place_macro -macro_name [$desc getName] -orientation MY \
  -location [list $desc_x [expr {$core_top - $desc_height}]]

# Place the banks in mirrored pairs along the north edge, pin edges facing the pair's channel
set bank_width [um [[[lindex $banks 0] getMaster] getWidth]]
set bank_height [um [[[lindex $banks 0] getMaster] getHeight]]
set pair_pitch [expr {2 * $bank_width + $::env(BANK_CHANNEL) + 2 * $halo}]
set first_x [expr {$desc_x + $desc_width + $::env(DESC_CHANNEL)}]
set bank_y [expr {$core_top - $bank_height}]
foreach {west east} $banks pair {0 1 2 3} {
  set x [expr {$first_x + $pair * $pair_pitch}]
  place_macro -macro_name [$west getName] -orientation MY -location [list $x $bank_y]
  set x [expr {$x + $bank_width + $::env(BANK_CHANNEL)}]
  place_macro -macro_name [$east getName] -orientation R0 -location [list $x $bank_y]
}

# Check the result column left east of the banks
set last_east [um [[[lindex $banks end] getBBox] xMax]]
set result_column [expr {$core_right - $last_east}]
puts [format "flow: banks span x %.2f to %.2f um, result column %.2f um" \
  $first_x $last_east $result_column]
if {$result_column < $::env(RESULT_COLUMN)} {
  error [format "result column %.2f um is narrower than %.2f um" \
    $result_column $::env(RESULT_COLUMN)]
}

foreach inst [concat $descriptors $banks] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "flow: %-40s %-4s x %7.2f..%7.2f y %6.2f..%6.2f" [$inst getName] [$inst getOrient] \
    [um [$box xMin]] [um [$box xMax]] [um [$box yMin]] [um [$box yMax]]]
}

# Cut rows around the macros and insert taps
tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo \
  -halo_width_y $halo

save_stage

# Slice timing view of one corner

set corner $::env(ABSTRACT_CORNER)
set out $::env(ABSTRACT_DIR)
set libraries [dict get {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]
foreach lib [concat $::env($libraries) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $::env(STAGE_IN)
source $::env(PLATFORM_DIR)/setRC.tcl

# Time a routed slice with its tree and extracted wires, a placed one with ideal clocks
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] != "NULL"} {
    set routed 1
    break
  }
}
set ::clock_tree_built $routed
read_sdc $out/views.sdc
# extract_parasitics leaves its result in the database, where the timer does not read it: the
# views of slice-route-6 came out without wire parasitics (a mean clock latency of 201.5 ps where
# sign-off measured 290 ps). The SPEF is written and read back.
if {$routed} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $out/tlb_slice_$corner.spef
  read_spef $out/tlb_slice_$corner.spef
} else {
  estimate_parasitics -placement
}

# Record the registers' mean clock latency at the slow corner, which the top's tree allows for
if {$corner eq "slow"} {
  set total 0.0
  set count 0
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      set total [expr {$total + [lindex [dict values $corners] 0]}]
      incr count
    }
  }
  set latency [expr {$count ? 1e12 * $total / $count : 0.0}]
  set file [open $out/tlb_slice_latency.txt w]
  puts $file [format "%.1f" $latency]
  close $file
  puts [format "flow: mean register clock latency %.1f ps over %d registers" $latency $count]
}

write_timing_model -library_name tlb_slice_$corner -cell_name tlb_slice $out/tlb_slice_$corner.lib
puts "flow: wrote the $corner view ([expr {$routed ? {routed, extracted} : {placed, estimated}}])"

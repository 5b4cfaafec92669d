# Slice timing view of one corner

set corner $::env(ABSTRACT_CORNER)
set libraries [dict get {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]
foreach lib [concat $::env($libraries) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $::env(STAGE_IN)
read_sdc $::env(BUILD_DIR)/abstract/views.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name tlb_slice_$corner -cell_name tlb_slice \
  $::env(BUILD_DIR)/abstract/tlb_slice_$corner.lib
puts "flow: wrote the $corner view"

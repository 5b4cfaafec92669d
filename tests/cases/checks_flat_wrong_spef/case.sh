# Flat timing with the top's SPEF given for the slice as well

target=check-flat
settings=(
  CHECK_DEV=1
  FLAT_SLICE_SPEF_SLOW=build/checks/dev/bharal_tlb_estimate.spef
  FLAT_TOP_SPEF_SLOW=build/checks/dev/bharal_tlb_estimate.spef
  FLAT_MODES=func
  FLAT_CORNERS=slow
)
expect=(
  "^FAIL flat slow func: [0-9]+ drivers without parasitics"
  "^check-flat: FAIL"
)

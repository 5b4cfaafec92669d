# Flat timing outside development with the top's SPEF missing

target=check-flat
settings=(
  CHECK_DEV=0
  FLAT_SLICE_NETLIST=build/checks/dev/tlb_slice.v
  FLAT_TOP_NETLIST=build/checks/dev/bharal_tlb.v
  FLAT_SLICE_SPEF_SLOW=build/checks/dev/tlb_slice_estimate.spef
  FLAT_TOP_SPEF_SLOW=build/checks/bad/missing/bharal_tlb_slow.spef
  FLAT_MODES=func
  FLAT_CORNERS=slow
)
expect=(
  "^FAIL flat slow func: parasitics are missing for the top"
  "^check-flat: FAIL"
)

# Flat timing with the top's netlist missing

target=check-flat
settings=(
  CHECK_DEV=1
  FLAT_TOP_NETLIST=build/checks/bad/missing/bharal_tlb.v
  FLAT_MODES=func
  FLAT_CORNERS=fast
)
expect=(
  "^check-flat: FAIL, build/checks/bad/missing/bharal_tlb.v is missing"
)

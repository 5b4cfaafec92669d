# Slice utilization ceiling below its placed figure

target=check-utilization
settings=(
  CHECK_DEV=1
  UTILIZATION_MAX_tlb_slice=50
)
expect=(
  "^FAIL utilization tlb_slice:"
  "^ok   utilization bharal_tlb:"
  "^check-utilization: FAIL"
)

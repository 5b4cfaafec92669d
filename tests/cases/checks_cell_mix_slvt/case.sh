# SLVT limits below both levels' shares

target=check-cell-mix
settings=(
  CHECK_DEV=1
  CELL_MIX_SLVT_MAX=10
  CELL_MIX_SLVT_COUNT_MAX=12
)
expect=(
  "^FAIL cell-mix tlb_slice slvt-area:"
  "^FAIL cell-mix tlb_slice slvt-cells:"
  "^FAIL cell-mix bharal_tlb slvt-area:"
  "^FAIL cell-mix bharal_tlb slvt-cells:"
  "^check-cell-mix: FAIL"
)

# Hold cells added at run time beyond the default limit

target=check-cell-mix
settings=(
  CHECK_DEV=1
  CHECK_EDIT=tests/cases/checks_cell_mix_hold/edit.tcl
)
expect=(
  "^FAIL cell-mix tlb_slice hold: 8003 hold cells"
  "^FAIL cell-mix bharal_tlb hold: 8003 hold cells"
  "^check-cell-mix: FAIL"
)

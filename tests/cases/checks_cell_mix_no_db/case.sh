# Cell mix with the top's database missing

target=check-cell-mix
settings=(
  CHECK_DEV=1
  CHECK_DB_bharal_tlb=build/checks/bad/missing/final.odb
)
expect=(
  "^FAIL cell-mix bharal_tlb: build/checks/bad/missing/final.odb is missing"
  "^check-cell-mix: FAIL"
)

# Flat timing with the clock's uncertainty widened at run time

target=check-flat
settings=(
  CHECK_DEV=1
  FLAT_EDIT=tests/cases/checks_flat_negative_slack/edit.tcl
  FLAT_MODES=func
  FLAT_CORNERS=slow
)
expect=(
  "^FAIL flat slow func: setup wns -"
  "^FAIL flat slow func: hold wns -"
  "^check-flat: FAIL"
)

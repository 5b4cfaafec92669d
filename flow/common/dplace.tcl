# Detailed placement

source $::env(PROJECT_ROOT)/flow/common/procs.tcl
open_stage

detailed_placement

# Repair setup again on legal places, since legalization moves cells off their placed spots
estimate_parasitics -placement
repair_timing -setup
detailed_placement

optimize_mirroring
check_placement -verbose

save_stage

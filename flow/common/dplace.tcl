# Detailed placement

source $::env(PROJECT_ROOT)/flow/common/procs.tcl
open_stage

detailed_placement
optimize_mirroring
check_placement -verbose

save_stage

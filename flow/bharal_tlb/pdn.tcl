# Top power rails

source $::env(PROJECT_ROOT)/flow/common/procs.tcl
open_stage

# Build the rails only. The straps follow global routing, because CUGR routed no net over the
# slices on M7 while they stood, and sent 872 nets around the column's edges instead.
set pdn_straps 0
source $::env(PROJECT_ROOT)/flow/bharal_tlb/pdn_grid.tcl
pdngen

save_stage

# Slice abstract of the placed slice, for early top runs

source $::env(PROJECT_ROOT)/flow/tlb_slice/abstract.tcl

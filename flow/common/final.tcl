# Fill and final views

source $::env(PROJECT_ROOT)/flow/common/procs.tcl
open_stage slow 1

# Fill the rows and tie every new cell to the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Write the database, the DEF that the GDS is streamed from, and the netlist
save_stage
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL_NAME)] $::env(BUILD_DIR)/final.v

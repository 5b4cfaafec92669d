# Development views of a placed level

set level $::env(CHECK_LEVEL)
set database $::env(CHECK_DB)
set out $::env(CHECK_DEV_OUT)

foreach path [concat $::env(CHECK_LIBS) [list $database]] {
  if {![file exists $path]} {
    puts "FAIL dev views $level: $path is missing"
    exit 1
  }
}

# Read the slow libraries and the placed database
puts "dev views $level: reading [llength $::env(CHECK_LIBS)] libraries"
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
puts "dev views $level: reading $database"
read_db $database
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
file mkdir $out

# Write the netlist without taps, which have no Liberty cell
write_verilog -remove_cells {TAPCELL_*} $out/$level.v
puts "dev views $level: wrote $out/$level.v"

# Write the placement estimate as a stand-in SPEF. It has no extraction behind it and serves
# only to exercise read_spef on the flat unit.
estimate_parasitics -placement -spef_file $out/${level}_estimate.spef
puts "dev views $level: wrote $out/${level}_estimate.spef"

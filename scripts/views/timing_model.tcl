# Timing model of one level at one corner

source $::env(PROJECT_ROOT)/scripts/views/names.tcl

set level $::env(VIEWS_LEVEL)
set corner $::env(VIEWS_CORNER)
set database $::env(VIEWS_DB)
set spef $::env(VIEWS_SPEF)
set sdc $::env(VIEWS_MODEL_SDC)
set libraries $::env(VIEWS_LIBS)
set out $::env(VIEWS_LIB)
foreach path [concat $libraries [list $database $spef $sdc]] {
  if {![file exists $path]} {
    puts "FAIL views $level $corner: $path is missing"
    exit 1
  }
}

# Read this corner alone
# With several corners loaded the model takes the slow corner's delays into every view.
puts "views $level $corner: reading [llength $libraries] libraries"
foreach lib $libraries {
  read_liberty $lib
}
read_db $database
plain_names
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

# Constrain in the layout stages' mode
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::env(VIEWS_MODEL_MODE)
puts "views $level $corner: reading $sdc in $::env(SIGNOFF_MODE) mode"
source $sdc

write_timing_model -library_name ${level}_$corner -cell_name $level $out
puts "views $level $corner: wrote $out"

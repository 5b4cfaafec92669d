# Effective constraints of one level in one mode

source $::env(PROJECT_ROOT)/scripts/views/names.tcl

set level $::env(VIEWS_LEVEL)
set mode $::env(VIEWS_MODE)
set database $::env(VIEWS_DB)
set sdc $::env(VIEWS_CONSTRAINTS)
set out $::env(VIEWS_SDC)
set corners $::env(VIEWS_CORNERS)
set inputs [list $database $sdc]
foreach corner $corners {
  lappend inputs {*}$::env(VIEWS_LIBS_$corner) $::env(VIEWS_SPEF_$corner)
}
foreach path $inputs {
  if {![file exists $path]} {
    puts "FAIL views $level $mode: $path is missing"
    exit 1
  }
}

# Load every corner
# The port budgets refer to the register nearest the mean clock arrival, which is then picked
# for all corners at once, so that one file serves each of them.
define_corners {*}$corners
foreach corner $corners {
  puts "views $level $mode: reading [llength $::env(VIEWS_LIBS_$corner)] libraries at $corner"
  foreach lib $::env(VIEWS_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $database
plain_names
foreach corner $corners {
  set spef $::env(VIEWS_SPEF_$corner)
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef -corner $corner $spef
  sta::set_path_divider /
}

# Constrain in this mode, with the tree built
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
puts "views $level $mode: reading $sdc"
source $sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}

write_sdc -no_timestamp -digits 6 $out
puts "views $level $mode: wrote $out"

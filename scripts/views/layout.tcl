# Layout views of one level

source $::env(PROJECT_ROOT)/scripts/views/names.tcl

set level $::env(VIEWS_LEVEL)
set database $::env(VIEWS_DB)
set out $::env(VIEWS_LEVEL_DIR)
set rules $::env(VIEWS_RCX_RULES)
set corners $::env(VIEWS_CORNERS)
foreach path [list $database $rules] {
  if {![file exists $path]} {
    puts "FAIL views $level: $path is missing"
    exit 1
  }
}

puts "views $level: reading $database"
read_db $database
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  puts "FAIL views $level: $database holds [$block getName]"
  exit 1
}

# Write the abstract
write_abstract_lef -bloat_occupied_layers $out/$level.lef
puts "views $level: wrote $out/$level.lef"

# Write the netlists
puts "views $level: [plain_names] names with escaped slashes made plain"
set physical {}
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getMaster] 1
}
foreach master [dict keys $masters] {
  set signals 0
  foreach pin [$master getMTerms] {
    incr signals [expr {[$pin getSigType] ni {POWER GROUND}}]
  }
  if {!$signals} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells $physical $out/$level.v
write_verilog -include_pwr_gnd -remove_cells $physical $out/$level.pg.v
puts "views $level: wrote $out/$level.v and $out/$level.pg.v without [llength $physical] physical-only masters"

# Set the cut resistances of the platform's setRC.tcl, which neither the technology LEF nor the
# RCX rules hold. V9 has no value there and takes V8's, as in sign-off's extraction.
set cuts {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
dict for {layer ohms} $cuts {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Extract once for every corner
# The RCX rules have a single process corner, so sign-off gives SS, TT and FF the same SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $out/work/extracted.spef

# Switch the divider where names hold a slash
# The level is flat and a slash is part of a name, which a reader would take for a module.
set file [open $out/work/extracted.spef]
set text [read $file]
close $file
set header [string range $text 0 [string first "*D_NET" $text]]
if {$header eq ""} {
  puts "FAIL views $level: the extraction wrote no net"
  exit 1
}
if {[regexp -line {^\*\d+ \S*[^\\\s]/} $header]} {
  set text [regsub -line {^\*DIVIDER /$} $text {*DIVIDER |}]
  puts "views $level: SPEF divider set to |"
}
foreach corner $corners {
  set file [open $out/${level}_$corner.spef w]
  puts -nonewline $file $text
  close $file
  puts "views $level: wrote $out/${level}_$corner.spef"
}
file delete $out/work/extracted.spef

# Slice abstract

source $::env(PROJECT_ROOT)/flow/common/procs.tcl
open_stage slow 1

set out [file rootname $::env(STAGE_OUT)]
file mkdir $out
write_abstract_lef -bloat_occupied_layers $out/tlb_slice.lef

# Drop set_driving_cell from the views' constraints. The timing model would otherwise count the
# clock port's driver into every arc and show the top a better hold than the flat design has.
set source [open $::env(SDC_FILE)]
set text [string map [list "\\\n" " "] [read $source]]
close $source
set views [open $out/views.sdc w]
foreach line [split $text "\n"] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $views $line
  }
}
close $views

# Write each corner's Liberty in an OpenROAD run of its own, so that no view takes the other
# corner's clock-to-output
set ::env(ABSTRACT_DIR) $out
foreach corner {slow typical fast} {
  set ::env(ABSTRACT_CORNER) $corner
  exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
    $::env(PROJECT_ROOT)/flow/tlb_slice/abstract_view.tcl >@ stdout 2>@ stderr
  if {![file exists $out/tlb_slice_$corner.lib]} {
    error "no $corner view was written"
  }
}
puts "flow: abstract in $out"

# Top hold trim on the routed database, timed flat: hold cells that the unit's flat timing leaves
# surplus in every mode at both corners
#
# The top's repair stages hold its inputs with both corners in one session and against a
# reference register that neither sign-off nor flat timing picks; on top-route-8 the hold cells
# came to 8.95% of the top's cell area against the plan's 8% (cell-mix-11). A first trim, timed
# against the top's sign-off references (6d112b8), passed the top's sign-off but left flat timing
# of the unit short of hold on slice inputs (check-flat-12): flat timing takes the inputs'
# reference from the mean of every register, the slices' own included, and times the registers
# inside a slice on the slice's own tree. This stage times the trim in the flat check's own
# sessions (scripts/checks/flat_timing.tcl: the top netlist of this database with the slice's
# final netlist in each slice instance, the extracted wires of both, the constraints of each mode)
# at the slow and fast corners, and removes only the cells whose removal keeps trim_margin ps
# of flat hold slack on every path through them in every session (flow/bharal_tlb/hold_trim.py).
# The margin covers the new wires of the merged nets and the sign-off extraction; the trim of
# 6d112b8 kept 10 ps and sign-off then read at least 4.7 ps.
# A removed cell's loads move to its input net, the cell and its output net go, and the changed
# nets are routed again. Removing a cell only shortens paths, so setup gains. The hold_fix stage
# then times the result against the top's sign-off references and adds delay where they need it.

source $::env(PROJECT_ROOT)/flow/common/procs.tcl
source $::env(PROJECT_ROOT)/flow/bharal_tlb/eco_route.tcl
source $::env(PROJECT_ROOT)/flow/bharal_tlb/route_markers.tcl
source $::env(PROJECT_ROOT)/flow/bharal_tlb/marker_corridors.tcl
set trim_margin 10.0
open_stage slow 1
set block [ord::get_db_block]
set root $::env(PROJECT_ROOT)
set work $::env(BUILD_DIR)/hold_trim
file delete -force $work
file mkdir $work

# The top's netlist as the final stage writes it, and its wires extracted in a session of their
# own (see the ECO stage)
write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL_NAME)] $work/bharal_tlb.v
set spef $work/bharal_tlb.spef
set extract [open $work/extract.tcl w]
puts $extract "read_db $::env(STAGE_IN)"
puts $extract "extract_parasitics -ext_model_file $::env(RCX_RULES)"
puts $extract "write_spef $spef"
close $extract
exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
  $work/extract.tcl >@ stdout 2>@ stderr

# The slice side of each boundary net joins the top's SPEF, as in the flat check
set slices {u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5 u_slice6 u_slice7}
foreach corner {slow fast} {
  set slice_spef $root/build/tlb_slice/abstract/tlb_slice_$corner.spef
  exec python3 $root/scripts/checks/stitch_spef.py --top $spef --slice $slice_spef \
    --instances {*}$slices --out $work/bharal_tlb_$corner.spef >@ stdout 2>@ stderr
  set ::env(TRIM_SLICE_SPEF_[string toupper $corner]) $slice_spef
  set ::env(TRIM_TOP_SPEF_[string toupper $corner]) $work/bharal_tlb_$corner.spef
}
foreach {name value} [list \
    FLAT_SLICE_NETLIST $root/build/tlb_slice/final.v \
    FLAT_TOP_NETLIST $work/bharal_tlb.v \
    FLAT_SDC $root/constraints/bharal_tlb.sdc \
    FLAT_SLICES $slices \
    FLAT_PHYSICAL_CELLS "TAPCELL_* FILLER* DECAP*"] {
  set ::env($name) $value
}
set jobs [expr {min($::env(NUM_CORES), $::env(HOLD_TRIM_JOBS))}]
exec python3 $root/flow/bharal_tlb/hold_trim.py --out $work --jobs $jobs \
  --margin $trim_margin --corners slow fast --modes func bist shift capture jtag \
  --flat-script $root/scripts/checks/flat_timing.tcl \
  --session $root/flow/bharal_tlb/hold_trim_session.tcl >@ stdout 2>@ stderr
set file [open $work/remove.txt]
set trimmed [lsearch -all -inline -not -exact [split [read $file] "\n"] ""]
close $file

proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [net_signature $net]
  }
}
global_route -start_incremental

# Each trimmed cell's loads move to its input net, and the cell and its output net go. (The
# resizer's remove_buffers kept every cell of the first trim of 6d112b8, without a message.)
# sta names a cell without the escapes that the database keeps in names such as
# u_arbiter/g_buffer\[5\].u_buffer/hold14874
set by_name [dict create]
foreach inst [$block getInsts] {
  dict set by_name [string map {\\ {}} [$inst getName]] $inst
}
set removed 0
set removed_area 0.0
set removed_boxes {}
foreach name $trimmed {
  if {![dict exists $by_name $name]} {
    error "hold cell $name is not in the database"
  }
  set inst [dict get $by_name $name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if {$input eq "NULL" || $output eq "NULL" || [llength [$output getBTerms]] > 0} {
    puts "flow: $name kept: its output drives a port or a pin is open"
    continue
  }
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads $iterm
    }
  }
  [$inst findITerm Y] disconnect
  [$inst findITerm A] disconnect
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  if {[$output getWire] ne "NULL"} {
    odb::dbWire_destroy [$output getWire]
  }
  set master [$inst getMaster]
  set box [$inst getBBox]
  lappend removed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set removed_area [expr {$removed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  incr removed
}
puts [format "flow: %d hold cells removed (%.1f um2)" $removed $removed_area]

# Nets whose pins changed lose their wires and are routed again
set reroute 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {![dict exists $nets_before [$net getName]] || [dict get $nets_before [$net getName]] ne [net_signature $net]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr reroute
  }
}
# The signal nets of the cells beside each removed cell lose their wires too (eco_route.tcl)
set near [eco_destroy_near $block $removed_boxes [dict create]]
puts "flow: $reroute nets to route again, and $near nets of the cells beside the removed ones"
global_route -end_incremental
# Nets that the incremental route sent round the column get corridors (route_markers.tcl)
straighten_incremental_detours
# The nets in the eco stage's markers get corridors that keep a guide below M7 at a pin beside a
# slice and lose their wires, and the nets of the cells beside the markers lose theirs
# (marker_corridors.tcl, route_markers.tcl)
set corridors [marker_corridors $block $::env(BUILD_DIR)/eco_drc.rpt]
puts "flow: $corridors nets in the eco stage's markers given a corridor"
set left [drop_marker_wires $block $::env(BUILD_DIR)/eco_drc.rpt]
puts "flow: $left nets in and beside the eco stage's markers lose their wires"

# One route in this session and no round after it: markers left go to the hold_fix stage, which
# gives their nets corridors and routes them. On top-route-18 this stage's analysis and route took
# 2 h 32 min (the route 1 h 50 min, ending at 5 markers), and a round in a session of its own
# begins again over the whole die (route_markers.tcl).
set markers [route_clean $block hold_trim $::env(BUILD_DIR)/hold_trim_drc.rpt 0]
puts "flow: $markers router markers left"
# The stage's output, or the last routing round's (route_markers.tcl)
finish_routed_stage

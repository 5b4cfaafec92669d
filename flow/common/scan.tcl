# Scan flop swap

source $::env(PROJECT_ROOT)/flow/common/procs.tcl
open_stage

set db [ord::get_db]
set block [ord::get_db_block]

# Find the scan enable: a port, or the net on an instance pin at the top
set enable_name $::env(SCAN_ENABLE)
set enable_port [$block findBTerm $enable_name]
if {$enable_port != "NULL"} {
  set enable_net [$enable_port getNet]
} else {
  set enable_pin [$block findITerm $enable_name]
  if {$enable_pin == "NULL"} {
    error "scan enable $enable_name is neither a port nor an instance pin"
  }
  set enable_net [$enable_pin getNet]
}
if {$enable_net == "NULL"} {
  error "scan enable $enable_name has no net"
}

# Map each flop to its scan twin of the same drive and Vt. SDFH and SDFL have only QN, as do the
# flops that synthesis may use, so the function is kept with SE low.
proc scan_twin {name} {
  if {[regexp {^DFF([HL])QN(x[123])_(ASAP7_75t_\w+)$} $name -> edge drive suffix]} {
    return SDF${edge}${drive}_$suffix
  }
  return ""
}

proc excluded {name} {
  foreach pattern $::env(SCAN_EXCLUDE) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Replace a cell by another master under the same name. swapMaster refuses masters with other
# pins, so the scan flop is a new instance that takes over the nets.
proc replace_master {inst twin} {
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] != "NULL"} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  $inst rename ${name}_replaced
  set scan [odb::dbInst_create [ord::get_db_block] $twin $name]
  if {[$inst isPlaced]} {
    $scan setOrient [$inst getOrient]
    $scan setLocation {*}[$inst getLocation]
    $scan setPlacementStatus [$inst getPlacementStatus]
  }
  odb::dbInst_destroy $inst
  foreach {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  return $scan
}

# Swap each functional flop. SI is tied to the flop's own QN until the chains are stitched from
# placement, so that every QN already carries the load of one scan input.
set swapped 0
set kept 0
set added_area 0.0
set unswappable {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || ![$master isSequential] || [regexp {^(SDF|ICG|D[HL]Lx)} $name]} {
    continue
  }
  if {[excluded [$inst getName]]} {
    incr kept
    continue
  }
  set twin_name [scan_twin $name]
  set twin [$db findMaster $twin_name]
  if {$twin_name == "" || $twin == "NULL"} {
    lappend unswappable "[$inst getName] ($name)"
    continue
  }
  set added_area [expr {$added_area + [$twin getWidth] * [$twin getHeight] \
    - [$master getWidth] * [$master getHeight]}]
  set scan [replace_master $inst $twin]
  [$scan findITerm SE] connect $enable_net
  [$scan findITerm SI] connect [[$scan findITerm QN] getNet]
  incr swapped
}

if {[llength $unswappable] > 0} {
  puts "flops without a scan twin:"
  foreach item [lrange $unswappable 0 19] {
    puts "  $item"
  }
  error "[llength $unswappable] flops have no scan twin"
}

puts [format "flow: swapped %d flops for scan flops (%.1f um2 more), %d excluded" \
  $swapped [expr {$added_area / pow([$block getDbUnitsPerMicron], 2)}] $kept]

save_stage

# The core clock's inputs against sign-off's reference registers
#
# The inputs' budgets count from the register nearest the mean clock arrival. Sign-off picks it
# with each corner alone; a session with both corners loaded picks one register over both, which
# on top-route-8 stood 24.7 ps later than sign-off's at SS and 17.0 ps later at FF. This finds
# each corner's reference as sign-off does (the procedures of the sign-off SDC library that the
# SDC sources) and holds the core clock's inputs earlier by the largest amount by which this
# session's reference comes later than one of them. The hold_swap and hold_fix stages carry the
# same lines. Returns the offset in ps.

proc hold_inputs_at_sign_off_reference {} {
  foreach name {core_outside core_inputs} {
    if {![info exists ::$name]} {
      error "the SDC no longer sets $name"
    }
  }
  set flow_pin [lindex $::core_outside [expr {[lsearch -exact $::core_outside -reference_pin] + 1}]]
  if {$flow_pin eq ""} {
    error "the core clock's inputs have no reference pin"
  }
  lassign [::clock_arrival::measure clk] clock pins means
  set flow_rising [dict get [::clock_arrival::at_vertex [lindex [$flow_pin vertices] 0] rise 1] $clock]
  set offset 0.0
  dict for {corner mean} $means {
    set best ""
    set best_off 0
    foreach pin [lsort -command {apply {{a b} {string compare [sta::get_full_name $a] [sta::get_full_name $b]}}} [dict keys $pins]] {
      set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      if {![dict exists $rising $clock]} {
        continue
      }
      set off [expr {abs([dict get $rising $clock $corner] - $mean)}]
      if {$best eq "" || $off < $best_off} {
        set best $pin
        set best_off $off
        set best_time [dict get $rising $clock $corner]
      }
    }
    if {$best eq ""} {
      error "no reference register for $clock at $corner"
    }
    set later [expr {1e12 * ([dict get $flow_rising $corner] - $best_time)}]
    puts [format "flow: %s reference at %s: %s at %.1f ps; this session's %s at %.1f ps (%+.1f ps)" \
      $clock $corner [sta::get_full_name $best] [expr {1e12 * $best_time}] [sta::get_full_name $flow_pin] \
      [expr {1e12 * [dict get $flow_rising $corner]}] $later]
    set offset [expr {max($offset, $later)}]
  }
  set_input_delay {*}$::core_outside -min [expr {-$offset}] $::core_inputs
  puts [format "flow: the core clock's inputs held %.1f ps earlier" $offset]
  return $offset
}

# The core clock's inputs held earlier during hold repair
#
# The inputs' budgets count from the register nearest the mean clock arrival, which a session with
# both corners loaded picks over both at once and sign-off at each corner alone. On top-route-6 the
# slow corner's reference register in such a session stood 21.2 ps later than sign-off's (745.1 ps
# against 723.9 ps), so that scan_in[3] into slice 0 read +2.9 ps of hold in the flow and -18.3 ps
# at sign-off (top-signoff-6), and -21.6 ps on the views of slice-route-8 (top-signoff-7). While
# hold is repaired, the inputs of the core clock are held INPUT_HOLD_PS earlier than the SDC holds
# them; the repair keeps each path's setup slack, so no input is delayed past its setup budget.
foreach name {core_outside core_inputs} {
  if {![info exists ::$name]} {
    error "the SDC no longer sets $name"
  }
}

proc hold_inputs_early {} {
  set_input_delay {*}$::core_outside -min [expr {-$::env(INPUT_HOLD_PS)}] $::core_inputs
}

proc hold_inputs_as_constrained {} {
  set_input_delay {*}$::core_outside -min 0 $::core_inputs
}

# Slice power grid

source $::env(PROJECT_ROOT)/flow/common/procs.tcl
open_stage

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the rails, the M5 columns and the M6 straps that the top reaches from M7. The M5 pitch
# puts a column in every channel between banks, whose rows would otherwise be fed only along
# their rails. The rails reach the columns through single-cut stacks, which set most of the
# drop: at a pitch of 2.7 um, with the last M6 pair 1.7 um below the top row, the layout of
# f1a2220 dropped 0.669% in the top row of a bank channel. The same placement read 0.628% with
# the M6 pitch at 5.48 um, which puts the last pair under the top row, and 0.274% with the M5
# pitch at 1.8 um as well (sign-off's ir check on grids rebuilt over that layout).
define_pdn_grid -name slice -voltage_domains CORE -pins $::env(POWER_PIN_LAYER)
add_pdn_stripe -grid slice -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M5 -width 0.12 -spacing 0.072 -pitch 1.8 -offset 0.3
add_pdn_stripe -grid slice -layer M6 -width 0.288 -spacing 0.096 -pitch 5.48 -offset 0.513
add_pdn_connect -grid slice -layers {M1 M2}
add_pdn_connect -grid slice -layers {M2 M5}
add_pdn_connect -grid slice -layers {M5 M6}

# Drop the M5 columns onto the macros' M4 supply bars
define_pdn_grid -name srams -voltage_domains CORE -macro -cells {fakeram7_64x256 fakeram_256x64} \
  -halo [list $::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO)]
add_pdn_connect -grid srams -layers {M4 M5}

pdngen

save_stage

# Top power grid, built whole ahead of placement
#
# Rails on M1 and M2, M5 and M6 straps in the strips and channels, M7 straps over the whole column
# down to the slices' M6 pins, and an M8 and M9 mesh under the bumps. The mesh is sized from the
# current in the plan's power-grid section: at 1.8 um on a 10 um pitch a net, M8 and M9 each give
# 2.2 ohm a square (0.4 ohm a square of metal), against 6.3 at 1.6 um on 25 um, which put
# 7.72% (VDD) and 13.41% (VSS) of drop on the top of cd61f39 (top-ir-4). The M9 straps lie
# under the bumps of scripts/bump_map.tcl: each column of bumps has a VDD strap 2.5 um west of
# its centre and a VSS strap 2.5 um east of it, both under every pad of 16 um.

source $::env(PROJECT_ROOT)/scripts/bump_map.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set core_x [expr {double([[[ord::get_db_block] getCoreArea] xMin]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
set bumps [die_bump_map $::env(BUMP_PITCH) $::env(BUMP_PAD)]
set first_column [lindex $bumps 0 1]
set mesh_pitch $::env(MESH_PITCH)
set mesh_width $::env(MESH_WIDTH)
# VDD strap centres at the column centre less 2.5 um, every mesh pitch, the first in the core
set vdd_centre [expr {fmod($first_column - $mesh_pitch / 4.0, $mesh_pitch)}]
# pdngen measures a stripe's offset from the core's edge to the stripe's centre
set m9_offset [expr {fmod($vdd_centre - $core_x + 10 * $mesh_pitch, $mesh_pitch)}]
set mesh_spacing [expr {$mesh_pitch / 2.0 - $mesh_width}]

define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.16 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset 2.0 -starts_with POWER
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset $m9_offset -starts_with POWER
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Space the V6 and V8 cuts wider than pdngen's default, which breaks the via spacing rules
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Reach the slices' M6 straps from M7, with a via array at every crossing. The core grid stops at
# this grid's halo (PDN_MACRO_HALO): at 1 um, the rows' halo, the last M2-M5 via that fits lies
# one rail below the top row of each channel, whose VSS rail is then fed only along the rows
# (20.0 mV in that row below slice 1 on top-route-6, make ir-spread)
define_pdn_grid -name slices -voltage_domains CORE -macro -cells tlb_slice \
  -halo [list $::env(PDN_MACRO_HALO) $::env(PDN_MACRO_HALO) $::env(PDN_MACRO_HALO) $::env(PDN_MACRO_HALO)]
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.078 0.078}

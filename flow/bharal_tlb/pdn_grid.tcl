# Top power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build rails and M5 and M6 straps in the strips and channels, M7 straps over the whole column
# down to the slices, and M8 and M9 straps under the bumps
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_connect -grid top -layers {M1 M2}
if {$pdn_straps} {
  add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
  add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
  add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.16 -pitch 10.8 -offset 2.0
  add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 0.8 -pitch 25.0 -offset 5.0

  # The M9 straps lie under the bumps of the 50 um array (x = 32.5 um and every 50 um on).
  # pdngen lays VSS first, so with this offset the VSS straps are centred at 27.7 um and the VDD
  # straps at 35.7 um, and every 25 um on (read from the routed top of top-route-4), both under
  # a bump's 16 um pad. signoff/bharal_tlb.toml feeds them there.
  add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 6.4 -pitch 25.0 -offset 2.16
  add_pdn_connect -grid top -layers {M2 M5}
  add_pdn_connect -grid top -layers {M5 M6}

  # Space the V6 and V8 cuts wider than pdngen's default, which breaks the via spacing rules
  add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
  add_pdn_connect -grid top -layers {M7 M8}
  add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

  # Reach the slices' M6 straps from M7
  define_pdn_grid -name slices -voltage_domains CORE -macro -cells tlb_slice \
    -halo [list $::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO)]
  add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.078 0.078}
}

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps; the M7 straps are the supply pins of the tile
define_pdn_grid -name tile -voltage_domains CORE -pins M7
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach layer {M5 M6 M7} {
  lassign $::env(PDN_${layer}_STRAPS) width spacing pitch offset
  add_pdn_stripe -grid tile -layer $layer -width $width -spacing $spacing -pitch $pitch \
    -offset $offset
}

# vias
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
# pdngen packs the V6 cuts 34 nm apart and the deck wants 45 nm, so the cut pitch is set by hand
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch {0.078 0.078}

# Long-wire repair ahead of global routing, with placement parasitics. In P11's sign-off the
# routed top had 684 pins over the 320 ps slew limit at SS on 310 nets, each with a half perimeter
# of 57 to 332 um (median 100 um), driven by flops and by small buffers: wires that the
# placement estimate had passed and that came out longer and more resistive once routed. The
# repair after global routing cannot buffer them (GRT-0183 in the incremental route of a net that
# repair_design has made, see grt_repair.tcl), so they are split here, where the global route
# that follows routes the new nets from scratch: no wire longer than LONG_WIRE_LENGTH um, and
# slew and capacitance held to the limits less LONG_WIRE_MARGIN percent.
if {![info exists ::env(LONG_WIRE_LENGTH)] || ![info exists ::env(LONG_WIRE_MARGIN)]} {
  utl::error FLW 974 "long wires: LONG_WIRE_LENGTH and LONG_WIRE_MARGIN must be set"
}
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_design -max_wire_length $::env(LONG_WIRE_LENGTH) \
  -slew_margin $::env(LONG_WIRE_MARGIN) -cap_margin $::env(LONG_WIRE_MARGIN) -verbose
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement

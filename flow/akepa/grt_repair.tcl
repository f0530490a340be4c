# Repair with global-route parasitics. The tree is balanced on estimates, and the east column's
# clock nets come out longer once routed, so hold from tile7 and setup from the east registers
# are only seen here (run P8: hold -106.3 ps at FF after routing, met at the tree). The stock
# repair at this stage is skipped, because it bars the kit's hold buffers.
estimate_parasitics -global_routing

# port budgets count from the built tree, as at the tree
set ::clock_tree_built 1
source $::env(FLOW_SDC)

# No repair_design here: after a resistance-aware route, the incremental route of a net that it
# had just buffered stopped with GRT-0183 (heap underflow during 3D maze routing) three times, and
# once caught, left the router unable to finish (GRT-0171), all in P11.
repair_timing_helper -setup

if {[info exists ::env(HOLD_DELAY_CELLS)]} {
  unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
}
# The hold repair stops after 450 iterations: in P12 it had brought hold TNS from
# -5,659.9 ps to -560.3 ps by its 370th iteration and then added a buffer an iteration for 500 more
# without changing it, the rest being paths whose setup leaves no room.
set_dont_use [get_lib_cells $::env(HOLD_BARRED_CELLS)]
repair_timing_helper -hold -max_iterations 450
unset_dont_use [get_lib_cells $::env(HOLD_BARRED_CELLS)]

# New and resized cells legalised, their nets routed again, resistance-aware like the first
# route: without it the nets the repair touched took the thin layers, and setup went from the
# repair's +15.0 ps to -65.2 ps (P13); with it, to -0.3 ps (P14, same repair).
global_route -start_incremental

# what the hold repair left, with hold cells in front of single endpoints
source [file join [file dirname [info script]] hold_cells.tcl]
# the detailed placer's grid, which insert_buffer needs; the repair's own cells are not legal yet,
# so the check's verdict is not wanted here (it stopped Q6's global route with DPL-0033)
catch {check_placement}
set ends [hold_ends $::env(HOLD_SLACK_MARGIN)]
set added [hold_in_front $ends $::env(HOLD_SLACK_MARGIN) $::env(SETUP_SLACK_MARGIN) hold_end]
utl::info FLW 978 "global route repair: $added hold cells in front of [llength $ends] endpoints under $::env(HOLD_SLACK_MARGIN) ps"
detailed_placement
global_route -end_incremental -resistance_aware -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Repair with global-route parasitics. The tree is balanced on estimates, and the east column's
# clock nets come out longer once routed, so hold from tile7 and setup from the east registers
# are only seen here (run P8: hold -106.3 ps at FF after routing, met at the tree). The stock
# repair at this stage is skipped, because it bars the kit's hold buffers.
estimate_parasitics -global_routing

# port budgets count from the built tree, as at the tree
set ::clock_tree_built 1
source $::env(FLOW_SDC)
repair_design_helper

repair_timing_helper -setup

if {[info exists ::env(HOLD_DELAY_CELLS)]} {
  unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
}
repair_timing_helper -hold

# new and resized cells legalised, their nets routed again
set resistance_aware {}
if {[info exists ::env(ENABLE_RESISTANCE_AWARE)] && $::env(ENABLE_RESISTANCE_AWARE)} {
  set resistance_aware -resistance_aware
}
global_route -start_incremental
detailed_placement
global_route -end_incremental {*}$resistance_aware \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

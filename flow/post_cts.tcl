# Port budgets count from the built tree, so the constraints are read again before repair.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -placement

# Hold repair may use the kit's hold buffers where the level allows them. The platform bars them
# with every other *xp* cell, yet one of them replaces three BUFx2 at the fast corner.
if {[info exists ::env(HOLD_DELAY_CELLS)]} {
  repair_timing_helper -setup
  unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
  repair_timing_helper -hold
} else {
  repair_timing_helper
}
detailed_placement

# the tree as built, with placement parasitics
report_clock_latency > $::env(REPORTS_DIR)/4_clock_latency.txt

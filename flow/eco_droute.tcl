# Routed repair, second stage: a fresh global route and the detailed route of the design that
# flow/akepa/eco_repair.tcl left. Then the fill cells go back.
# Reads 5_6_eco.odb and writes 5_route.odb.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_6_eco.odb 5_route.sdc

set block [ord::get_db_block]
set guided 0
foreach net [$block getNets] {
  if {[llength [$net getGuides]] > 0} { incr guided }
}
utl::info FLW 990 "eco route: $guided nets with guides to route"

set arguments_access {}
append_env_var arguments_access dbProcessNode -db_process_node 1
append_env_var arguments_access VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments_access VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
set arguments {}
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments OR_K -or_k 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
if {[design_is_routed]} {
  utl::info FLW 994 "eco route: the repair changed no net, so every wire is kept"
} else {
  # From the guides that the repaired database carries over from the first route, the router
  # counted 29,164 violations a fifth of the way into its first pass on Q5, eight times the first
  # route's; after a fresh global route it counted 3,693, as the first route did. So every guide
  # and wire goes, and the whole design is routed globally again first.
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    $net clearGuides
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  source [file join [file dirname [info script]] akepa grt_adjust.tcl]
  pin_access {*}$arguments_access
  global_route {*}$::env(GLOBAL_ROUTE_ARGS) -resistance_aware \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_route.rpt
  detailed_route -output_drc $::env(REPORTS_DIR)/5_6_eco_route_drc.rpt -verbose 1 {*}$arguments
  if {![design_is_routed]} {
    utl::error FLW 991 "eco route: the design has unrouted nets"
  }
}
filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_route.odb

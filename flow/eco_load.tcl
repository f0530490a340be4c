# The routed database for a repair or ECO stage, with its constraints read afresh once its wires
# are extracted. 5_route.sdc keeps each port budget's reference pin as the clock tree stage chose
# it from estimated wires; read again over the extracted wires, the budgets count from the mean
# clock arrival that sign-off finds. On Q6 the two put e_ready's budget 9.4 ps apart, and the
# threshold swaps read +5.1 ps where sign-off read -9.4 ps.
source $::env(SCRIPTS_DIR)/load.tcl

proc eco_read_routed {odb} {
  source_env_var_if_exists PLATFORM_TCL
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(RESULTS_DIR)/$odb
  source $::env(PLATFORM_DIR)/setRC.tcl
}

proc eco_read_constraints {} {
  set ::clock_tree_built 1
  uplevel #0 source $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
}

# The worst slew over the load pins of the nets that a cell drives and is driven by, in ps: what a
# change of the cell's size or flavor can take over a limit.
proc eco_cell_slew {inst} {
  set worst 0.0
  foreach pin [get_pins -of_objects $inst] {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] != 1} continue
    foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
      set slew [get_property $load slew_max]
      if {[string is double -strict $slew]} { set worst [expr {max($worst, $slew)}] }
    }
  }
  return $worst
}

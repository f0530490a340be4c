# Timing ECO on the routed database. The last picoseconds that the extracted wires take from the
# global route's estimate are recovered by threshold swaps alone: the flavors of a cell share
# its footprint and pins, so no wire moves and the routing stays as it is. The stage leaves the
# database alone when the extracted design already meets the margin. The swaps are found here,
# with extracted parasitics, and written as a script that flow/eco_apply.tcl applies to the
# database in a session of its own, so that no extraction data is saved with it.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_eco.spef
write_spef $spef
read_spef $spef

set margin $::env(ECO_SETUP_MARGIN)
set before [sta::worst_slack -max]
set hold_floor [expr {min(0.0, [sta::worst_slack -min])}]

# the faster flavor of a cell: LVT and RVT go to SLVT
proc faster {inst} {
  set name [get_property [get_lib_cells -of_objects $inst] name]
  if {![regsub {_ASAP7_75t_(L|R)$} $name {_ASAP7_75t_SL} swapped]} {
    return ""
  }
  # with both corners loaded each name is found in two libraries, and either serves
  return [lindex [get_lib_cells -quiet */$swapped] 0]
}

# Each round takes the worst path and swaps the one cell on it that gains most, among the swaps
# that leave hold no worse than it was or than zero.
set swaps {}
for {set round 0} {$round < 200} {incr round} {
  set worst [sta::worst_slack -max]
  if {$worst >= $margin} break
  # one path comes back for each path group, the worst first
  set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
  set best ""
  set best_slack $worst
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    set inst [get_cells -of_objects $pin]
    set target [faster $inst]
    if {$target eq ""} continue
    set original [get_property [get_lib_cells -of_objects $inst] name]
    replace_cell $inst $target
    set slack [sta::worst_slack -max]
    set hold [sta::worst_slack -min]
    replace_cell $inst [lindex [get_lib_cells */$original] 0]
    if {$slack > $best_slack && $hold >= $hold_floor} {
      set best [list $inst $target]
      set best_slack $slack
    }
  }
  if {$best eq ""} break
  replace_cell {*}$best
  lappend swaps [list [get_property [lindex $best 0] full_name] [get_property [lindex $best 1] name]]
}

set after [sta::worst_slack -max]
utl::info FLW 960 [format "eco: setup slack %.1f ps before, %.1f ps after %d threshold swaps" \
  $before $after [llength $swaps]]
set channel [open $::env(RESULTS_DIR)/5_eco_swaps.tcl w]
foreach swap $swaps {
  puts $channel [list swap {*}$swap]
}
close $channel
file delete $spef

# Timing ECO on the routed database. The last picoseconds that the extracted wires take from the
# global route's estimate are recovered by threshold swaps alone: the flavors of a cell share
# its footprint and pins, so no wire moves and the routing stays as it is. Setup takes faster
# flavors, hold slower ones. The stage leaves the database alone when the extracted design
# already meets the margin and hold. The swaps are found here,
# with extracted parasitics, and written as a script that flow/eco_apply.tcl applies to the
# database in a session of its own, so that no extraction data is saved with it.
source [file join [file dirname [info script]] eco_load.tcl]
eco_read_routed 5_route.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_eco.spef
write_spef $spef
read_spef $spef
eco_read_constraints

set margin $::env(ECO_SETUP_MARGIN)
set before [sta::worst_slack -max]
# Each corner keeps its hold slack at zero, or at its own worst where it already misses: with one
# floor for all, a setup swap could open a hold miss at FF down to the depth of SS's worst.
proc corner_hold {corner} {
  expr {[sta::worst_slack_scene [sta::find_scene $corner] min] * 1e12}
}
set hold_floors {}
foreach corner $::env(CORNERS) {
  lappend hold_floors $corner [expr {min(0.0, [corner_hold $corner])}]
}

# the faster flavor of a cell: LVT and RVT go to SLVT
proc faster {inst} {
  set name [get_property [get_lib_cells -of_objects $inst] name]
  if {![regsub {_ASAP7_75t_(L|R)$} $name {_ASAP7_75t_SL} swapped]} {
    return ""
  }
  # with both corners loaded each name is found in two libraries, and either serves
  return [lindex [get_lib_cells -quiet */$swapped] 0]
}

# the slower flavor of a cell: SLVT goes to LVT, LVT to RVT
proc slower {inst} {
  set name [get_property [get_lib_cells -of_objects $inst] name]
  if {[regsub {_ASAP7_75t_SL$} $name {_ASAP7_75t_L} swapped] == 0 &&
      [regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_R} swapped] == 0} {
    return ""
  }
  return [lindex [get_lib_cells -quiet */$swapped] 0]
}

# The endpoint pin of the worst path of one side (max or min) and the instances that drive along
# it. The path and its points die with the next timing update; pins and instances stay, so they
# are collected first.
proc worst_path {side} {
  set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  set drivers {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    lappend drivers [get_cells -of_objects $pin]
  }
  return [list [get_property $path endpoint] $drivers]
}

# Of the drivers, the swap to the flavor that the command flavor names which raises the value of
# the command gain most above floor while the command guard holds; "" when none does.
proc best_swap {drivers flavor gain floor guard} {
  set best ""
  foreach inst $drivers {
    set target [{*}$flavor $inst]
    if {$target eq ""} continue
    set original [get_property [get_lib_cells -of_objects $inst] name]
    replace_cell $inst $target
    set value [{*}$gain]
    set allowed [{*}$guard]
    replace_cell $inst [lindex [get_lib_cells */$original] 0]
    if {$value > $floor && $allowed} {
      set best [list $inst $target]
      set floor $value
    }
  }
  return $best
}

proc end_hold {pin} {
  set ends [find_timing_paths -path_delay min -to $pin -group_path_count 1]
  if {[llength $ends] == 0} { return 1e30 }
  return [get_property [lindex $ends 0] slack]
}
proc hold_kept {} {
  foreach {corner floor} $::hold_floors {
    if {[corner_hold $corner] < $floor} { return 0 }
  }
  return 1
}
proc setup_kept {} { expr {[sta::worst_slack -max] >= $::setup_floor} }

set swaps {}
proc apply_swap {swap} {
  replace_cell {*}$swap
  lappend ::swaps [list [get_property [lindex $swap 0] full_name] [get_property [lindex $swap 1] name]]
}

# Setup: each round takes the worst path and swaps the one cell on it that gains most, among
# the swaps that leave hold no worse than it was or than zero. Rounds stop at the margin, when no
# swap gains, or after ECO_MINUTES.
set deadline [expr {[clock seconds] + 60 * $::env(ECO_MINUTES)}]
for {set round 0} {$round < 200 && [clock seconds] < $deadline} {incr round} {
  set worst [sta::worst_slack -max]
  if {$worst >= $margin} break
  lassign [worst_path max] end drivers
  set best [best_swap $drivers faster {sta::worst_slack -max} $worst hold_kept]
  if {$best eq ""} break
  apply_swap $best
}
set setup_swaps [llength $swaps]
utl::info FLW 960 [format "eco: setup slack %.1f ps before, %.1f ps after %d threshold swaps" \
  $before [sta::worst_slack -max] $setup_swaps]

# Hold goes the other way: the slower flavor of a cell on the worst hold path delays it without
# moving a wire. Each round keeps the swap that gains most at the path's endpoint, among those
# that leave setup no worse than it was or than the margin. Rounds stop at zero hold slack, when
# no swap gains, or after ECO_MINUTES.
set hold_before [sta::worst_slack -min]
set setup_floor [expr {min($margin, [sta::worst_slack -max])}]
set deadline [expr {[clock seconds] + 60 * $::env(ECO_MINUTES)}]
for {set round 0} {$round < 400 && [clock seconds] < $deadline} {incr round} {
  if {[sta::worst_slack -min] >= 0} break
  lassign [worst_path min] end drivers
  set best [best_swap $drivers slower [list end_hold $end] [end_hold $end] setup_kept]
  if {$best eq ""} break
  apply_swap $best
}
utl::info FLW 961 [format "eco: hold slack %.1f ps before, %.1f ps after %d threshold swaps; setup %.1f ps" \
  $hold_before [sta::worst_slack -min] [expr {[llength $swaps] - $setup_swaps}] [sta::worst_slack -max]]
set channel [open $::env(RESULTS_DIR)/5_eco_swaps.tcl w]
foreach swap $swaps {
  puts $channel [list swap {*}$swap]
}
close $channel
file delete $spef

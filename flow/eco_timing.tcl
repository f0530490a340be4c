# Timing ECO on the routed database. The last picoseconds that the extracted wires take from the
# global route's estimate are recovered by threshold swaps alone: the flavors of a cell share
# its footprint and pins, so no wire moves and the routing stays as it is. Setup takes faster
# flavors, hold slower ones. The stage leaves the database alone when the extracted design
# already meets the margin and hold. The swaps are found here,
# with extracted parasitics, and written as a script that flow/eco_apply.tcl applies to the
# database in a session of its own, so that no extraction data is saved with it.
# With ECO_CLOCK_SWAPS = 1 the clock tree's buffers and inverters on the worst path's clock paths
# are candidates too: a slower flavor on the capture side or a faster one on the launch side
# moves the clock at a branch's registers by a few picoseconds, with every wire where it was.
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
# Each corner keeps its hold slack at ECO_SWAP_HOLD_MARGIN, or at its own worst where it is already
# under it: with one floor for all, a setup swap could open a hold miss at FF down to the depth of
# SS's worst. The margin stands for what sign-off reads below this session: it times each corner
# alone, with the port budgets' reference pin chosen at that corner, and read the west data
# inputs' hold at FF up to 1.7 ps worse than the flow's extraction did on Q10d.
proc corner_hold {corner} {
  expr {[sta::worst_slack_scene [sta::find_scene $corner] min] * 1e12}
}
set hold_margin [expr {[info exists ::env(ECO_SWAP_HOLD_MARGIN)] ? $::env(ECO_SWAP_HOLD_MARGIN) : 0.0}]
set hold_floors {}
foreach corner $::env(CORNERS) {
  lappend hold_floors $corner [expr {min($hold_margin, [corner_hold $corner])}]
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

# the next faster flavor of a cell: RVT goes to LVT, LVT to SLVT
proc one_faster {inst} {
  set name [get_property [get_lib_cells -of_objects $inst] name]
  if {[regsub {_ASAP7_75t_R$} $name {_ASAP7_75t_L} swapped] == 0 &&
      [regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} swapped] == 0} {
    return ""
  }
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
  path_parts [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
}
proc path_parts {path} {
  set drivers {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    lappend drivers [get_cells -of_objects $pin]
  }
  set sides {{} {} {}}
  if {$::clock_swaps} {
    set sides [clock_sides $path]
  }
  return [list [get_property $path endpoint] $drivers {*}$sides]
}
set clock_swaps [expr {[info exists ::env(ECO_CLOCK_SWAPS)] && $::env(ECO_CLOCK_SWAPS)}]

# The clock tree's buffers and inverters from a register's or macro's clock pin back to the
# clock port, nearest the pin first; clock gates are passed through, not swapped.
proc clock_cells {end} {
  set inst [get_cells -quiet -of_objects $end]
  if {[llength $inst] == 0} { return {} }
  set pin {}
  foreach name {CLK clk clk0} {
    set pin [get_pins -quiet [get_full_name $inst]/$name]
    if {[llength $pin] == 1} break
  }
  set cells {}
  for {set depth 0} {[llength $pin] == 1 && $depth < 200} {incr depth} {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] != 1} break
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} break
    set cell [get_cells -of_objects $driver]
    set ref [get_property $cell ref_name]
    if {[regexp {^(BUF|INV)} $ref]} {
      lappend cells $cell
      set pin [get_pins -quiet [get_full_name $cell]/A]
    } elseif {[regexp {^ICG} $ref]} {
      set pin [get_pins -quiet [get_full_name $cell]/CLK]
    } else {
      break
    }
  }
  return $cells
}

# One candidate for each set of registers that a clock cell reaches: the stages of a chain whose
# outputs each drive only the next stage move the same registers, so the first of them that has
# the flavor stands for all. Cells on both the launch and the capture clock path are left out.
proc clock_candidates {cells common flavor} {
  set picked {}
  set group_done 0
  set previous ""
  foreach cell $cells {
    set loads [get_pins -quiet -of_objects [get_nets -of_objects \
      [get_pins -of_objects $cell -filter "direction==output"]] -filter "direction==input"]
    if {$previous eq "" || [llength $loads] != 1} {
      set group_done 0
    }
    set previous $cell
    if {$group_done || [lsearch -exact $common [get_full_name $cell]] >= 0} continue
    if {[{*}$flavor $cell] ne ""} {
      lappend picked $cell
      set group_done 1
    }
  }
  return $picked
}

# The worst path's clock cells: those to swap slower (capture side) and faster (launch side) for
# setup, the other way round for hold.
proc clock_sides {path} {
  set capture [clock_cells [get_property $path endpoint]]
  set start [get_property $path startpoint]
  set launch {}
  if {[get_property $start direction] ne "input" || [llength [get_cells -quiet -of_objects $start]] > 0} {
    set launch [clock_cells $start]
  }
  set names_capture [lmap cell $capture { get_full_name $cell }]
  set common {}
  foreach cell $launch {
    if {[get_full_name $cell] in $names_capture} { lappend common [get_full_name $cell] }
  }
  return [list $capture $launch $common]
}

# The clock slew that a clock swap may not exceed at the loads of the swapped cell, unless they
# were already over it.
proc clock_slew {cell} {
  set worst 0.0
  set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
  foreach pin [get_pins -of_objects $net -filter "direction==input"] {
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew]} { set worst [expr {max($worst, $slew)}] }
  }
  return $worst
}

# The widest gap in clock arrival between neighbouring instances of ECO_CLOCK_ALIGNED_MASTER
# (ordered by the x of their clock pins), late and early; a clock swap may not widen it past
# ECO_CLOCK_ALIGNED_SKEW, or past what it was.
set aligned_pins {}
if {[info exists ::env(ECO_CLOCK_ALIGNED_MASTER)]} {
  set placed {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $::env(ECO_CLOCK_ALIGNED_MASTER)} continue
    lassign [[$inst findITerm clk] getAvgXY] found x y
    lappend placed [list $x [$inst getName]]
  }
  foreach entry [lsort -integer -index 0 $placed] {
    lappend aligned_pins [get_pins [lindex $entry 1]/clk]
  }
}
proc aligned_skew {} {
  set worst 0.0
  set previous {}
  foreach pin $::aligned_pins {
    set now [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
    if {[llength $previous] == 2} {
      foreach a $now b $previous {
        set worst [expr {max($worst, abs($a - $b))}]
      }
    }
    set previous $now
  }
  return $worst
}

# Of the drivers, the swap to the flavor that the command flavor names which raises the value of
# the command gain most above floor while the command guard holds; "" when none does. A swap
# changes its cell's pin capacitance and drive, so no load pin of the nets that the cell drives or
# is driven by may go over ECO_SLEW_TARGET, unless it was already; without ECO_SLEW_TARGET (the
# tile) slew is not judged here. On Q10d the swaps took loads of a 72-load net to SLVT, and
# sign-off read 323.7 ps of slew at FF there.
proc best_swap {drivers flavor gain floor guard {clock 0}} {
  set best ""
  foreach inst $drivers {
    set target [{*}$flavor $inst]
    if {$target eq ""} continue
    set original [get_property [get_lib_cells -of_objects $inst] name]
    if {$clock} {
      set slew_limit [expr {max($::env(ECO_CLOCK_SWAP_SLEW), [clock_slew $inst])}]
      set skew_limit [expr {max($::env(ECO_CLOCK_ALIGNED_SKEW), [aligned_skew])}]
    }
    set data_limit ""
    if {[info exists ::env(ECO_SLEW_TARGET)]} {
      set data_limit [expr {max($::env(ECO_SLEW_TARGET), [eco_cell_slew $inst])}]
    }
    replace_cell $inst $target
    set value [{*}$gain]
    set allowed [{*}$guard]
    if {$clock && $allowed && ([clock_slew $inst] > $slew_limit || [aligned_skew] > $skew_limit)} {
      set allowed 0
    }
    if {$allowed && $data_limit ne "" && [eco_cell_slew $inst] > $data_limit} {
      set allowed 0
    }
    replace_cell $inst [lindex [get_lib_cells */$original] 0]
    if {$value > $floor && $allowed} {
      set best [list $inst $target]
      set floor $value
    }
  }
  set ::best_value $floor
  return $best
}

proc end_hold {pin} {
  set ends [find_timing_paths -path_delay min -to $pin -group_path_count 1]
  if {[llength $ends] == 0} { return 1e30 }
  return [get_property [lindex $ends 0] slack]
}
proc end_setup {pin} {
  set ends [find_timing_paths -path_delay max -to $pin -group_path_count 1]
  if {[llength $ends] == 0} { return 1e30 }
  return [get_property [lindex $ends 0] slack]
}
proc wns_hold_kept {} { expr {[sta::worst_slack -max] >= $::wns_now && [hold_kept]} }
proc hold_kept {} {
  foreach {corner floor} $::hold_floors {
    if {[corner_hold $corner] < $floor} { return 0 }
  }
  return 1
}
proc setup_misses {} {
  llength [find_timing_paths -path_delay max -slack_max 0 -group_path_count 2000 -endpoint_path_count 1]
}
# With ECO_PASS_OVER = 1 a hold swap may not add an endpoint under zero setup either: on Q10e the
# hold pass took west data inputs down to the worst setup slack, which a path that no swap mends
# (w_valid into the ready register) held at -1.9 ps.
proc setup_kept {} {
  if {[sta::worst_slack -max] < $::setup_floor} { return 0 }
  if {[info exists ::env(ECO_PASS_OVER)] && $::env(ECO_PASS_OVER)} {
    return [expr {[setup_misses] <= $::setup_misses_now}]
  }
  return 1
}
proc clock_hold_kept {} { expr {[setup_kept] && [sta::worst_slack -min] >= $::hold_now} }

set swaps {}
proc apply_swap {swap} {
  replace_cell {*}$swap
  lappend ::swaps [list [get_property [lindex $swap 0] full_name] [get_property [lindex $swap 1] name]]
  utl::info FLW 1012 [format "eco: %s to %s, %.1f ps" {*}[lindex $::swaps end] $::best_value]
}

# The best swap of one round: a cell of the path to the flavor data_flavor under data_guard, then
# a clock cell of the capture side to capture_flavor and of the launch side to launch_flavor under
# clock_guard, each kept where it gains more than the one before; "" when none gains above floor.
proc round_best {path data_flavor capture_flavor launch_flavor gain floor data_guard clock_guard} {
  lassign $path end drivers capture launch common
  set best [best_swap $drivers $data_flavor $gain $floor $data_guard]
  set gained $::best_value
  foreach {cells flavor} [list [clock_candidates $capture $common $capture_flavor] $capture_flavor \
                               [clock_candidates $launch $common $launch_flavor] $launch_flavor] {
    set clock_best [best_swap $cells $flavor $gain $gained $clock_guard 1]
    if {$clock_best ne ""} {
      set best $clock_best
      set gained $::best_value
    }
  }
  set ::best_value $gained
  return $best
}

# Slew first, where ECO_SLEW_TARGET is set: the driver of a load pin over the target takes a
# faster flavor, one step at a time (RVT, LVT, SLVT), until no load pin of its nets is over, and keeps the flavor
# that clears it; a driver that no flavor clears keeps its own. On Q10e three HB1xp67 hold cells
# that drive SRAM data pins had been legalised about 49 um from their pins and read up to 363 ps.
# The hold that a swap takes is given back, where it can be, by the hold pass below.
if {[info exists ::env(ECO_SLEW_TARGET)]} {
  set_max_transition $::env(ECO_SLEW_TARGET) [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set_max_transition $::env(ECO_SLEW_LIMIT) [current_design]
  set slew_drivers {}
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} continue
    if {[get_property $pin direction] eq "output"} {
      lappend slew_drivers [get_full_name [get_cells -of_objects $pin]]
      continue
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {[llength $driver] == 1 && [llength [get_cells -quiet -of_objects $driver]] == 1} {
      lappend slew_drivers [get_full_name [get_cells -of_objects $driver]]
    }
  }
  foreach name [lsort -unique $slew_drivers] {
    set inst [get_cells $name]
    set original [get_property [get_lib_cells -of_objects $inst] name]
    set cleared 0
    while {[set target [one_faster $inst]] ne ""} {
      replace_cell $inst $target
      if {[eco_cell_slew $inst] <= $::env(ECO_SLEW_TARGET)} {
        set cleared 1
        break
      }
    }
    if {!$cleared} {
      replace_cell $inst [lindex [get_lib_cells */$original] 0]
      utl::info FLW 1018 [format "eco: %s over %.0f ps of slew with every faster flavor, kept" $name $::env(ECO_SLEW_TARGET)]
      continue
    }
    set ::best_value [eco_cell_slew $inst]
    lappend swaps [list $name [get_property [get_lib_cells -of_objects $inst] name]]
    utl::info FLW 1012 [format "eco: %s to %s, %.1f ps of slew" {*}[lindex $swaps end] $::best_value]
  }
  set before [sta::worst_slack -max]
  foreach corner $::env(CORNERS) {
    dict set hold_floors $corner [expr {min($hold_margin, [corner_hold $corner])}]
  }
}

# Setup: each round takes the worst path and swaps the one cell on it that gains most, among
# the swaps that leave hold no worse than it was or than zero. Rounds stop at the margin, when no
# swap gains, or after ECO_MINUTES.
set deadline [expr {[clock seconds] + 60 * $::env(ECO_MINUTES)}]
for {set round 0} {$round < 200 && [clock seconds] < $deadline} {incr round} {
  set worst [sta::worst_slack -max]
  if {$worst >= $margin} break
  set path [worst_path max]
  set best [round_best $path faster slower faster {sta::worst_slack -max} $worst hold_kept hold_kept]
  # Where no swap raises the worst slack, as when two endpoints tie at it, the swap that gains
  # most at this path's endpoint is taken, among those that leave the worst slack and hold as
  # they were.
  if {$best eq ""} {
    set ::wns_now $worst
    set end [lindex $path 0]
    set best [round_best $path faster slower faster [list end_setup $end] [end_setup $end] \
      wns_hold_kept wns_hold_kept]
  }
  if {$best eq ""} break
  apply_swap $best
}
# With ECO_PASS_OVER = 1 the rounds then go on past a worst endpoint that no swap mends: each takes
# the worst of the other endpoints under zero and the swap that gains most there, among those that
# leave the worst setup slack as it was, each corner's worst hold slack as it was and no more
# endpoints under zero hold than there were. On Q10e the worst path (w_valid into the west ready
# register) had no such swap, and eleven west data inputs under zero stayed as they were.
set passed [dict create]
proc hold_misses {} {
  llength [find_timing_paths -path_delay min -slack_max 0 -group_path_count 2000 -endpoint_path_count 1]
}
proc corner_holds {} {
  lmap corner $::env(CORNERS) { corner_hold $corner }
}
proc pass_kept {} {
  if {[sta::worst_slack -max] < $::wns_now} { return 0 }
  foreach now [corner_holds] before $::holds_now {
    if {$now < $before} { return 0 }
  }
  expr {[hold_misses] <= $::misses_now}
}
proc setup_path {passed} {
  foreach path [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 \
                  -sort_by_slack -slack_max 0] {
    if {![dict exists $passed [get_full_name [get_property $path endpoint]]]} {
      return [path_parts $path]
    }
  }
  return ""
}
if {[info exists ::env(ECO_PASS_OVER)] && $::env(ECO_PASS_OVER)} {
  for {set round 0} {$round < 200 && [clock seconds] < $deadline} {incr round} {
    set path [setup_path $passed]
    if {$path eq ""} break
    set end [lindex $path 0]
    set ::wns_now [sta::worst_slack -max]
    set ::holds_now [corner_holds]
    set ::misses_now [hold_misses]
    set best [round_best $path faster slower faster [list end_setup $end] [end_setup $end] \
      pass_kept pass_kept]
    if {$best eq ""} {
      dict set passed [get_full_name $end] 1
      continue
    }
    apply_swap $best
  }
}
set setup_swaps [llength $swaps]
utl::info FLW 960 [format "eco: setup slack %.1f ps before, %.1f ps after %d threshold swaps; %d endpoints passed over" \
  $before [sta::worst_slack -max] $setup_swaps [dict size $passed]]

# Hold goes the other way: the slower flavor of a cell on the worst hold path delays it without
# moving a wire. Each round keeps the swap that gains most at the path's endpoint, among those
# that leave setup no worse than it was or than the margin. With ECO_PASS_OVER = 1 an endpoint
# whose path no swap mends is passed over, and the rounds go on with the worst of the others (on
# Q10d they stopped at the first such endpoint, with 60 west data inputs under zero at sign-off);
# without it (the tile) the rounds stop there. Rounds stop at ECO_SWAP_HOLD_MARGIN, when every
# endpoint under it is passed over, or after ECO_MINUTES.
proc hold_path {passed} {
  foreach path [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 \
                  -sort_by_slack -slack_max $::hold_margin] {
    if {![dict exists $passed [get_full_name [get_property $path endpoint]]]} {
      return [path_parts $path]
    }
  }
  return ""
}
set hold_before [sta::worst_slack -min]
set setup_floor [expr {min($margin, [sta::worst_slack -max])}]
set passed [dict create]
set deadline [expr {[clock seconds] + 60 * $::env(ECO_MINUTES)}]
for {set round 0} {$round < 400 && [clock seconds] < $deadline} {incr round} {
  if {[sta::worst_slack -min] >= $hold_margin} break
  set path [hold_path $passed]
  if {$path eq ""} break
  set end [lindex $path 0]
  # a clock swap moves other registers too: it may not lower the worst hold slack elsewhere
  set ::hold_now [sta::worst_slack -min]
  set ::setup_misses_now [setup_misses]
  set best [round_best $path slower faster slower [list end_hold $end] [end_hold $end] \
    setup_kept clock_hold_kept]
  if {$best eq "" && [info exists ::env(ECO_PASS_OVER)] && $::env(ECO_PASS_OVER)} {
    dict set passed [get_full_name $end] 1
    continue
  }
  if {$best eq ""} break
  apply_swap $best
}
utl::info FLW 961 [format "eco: hold slack %.1f ps before, %.1f ps after %d threshold swaps; setup %.1f ps; %d endpoints passed over" \
  $hold_before [sta::worst_slack -min] [expr {[llength $swaps] - $setup_swaps}] [sta::worst_slack -max] [dict size $passed]]
set channel [open $::env(RESULTS_DIR)/5_eco_swaps.tcl w]
foreach swap $swaps {
  puts $channel [list swap {*}$swap]
}
close $channel
file delete $spef

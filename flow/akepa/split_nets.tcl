# Splitting a wide net on the routed top. A driver that feeds many loads over a long, thin wire
# is limited by the wire, not by its size: on Q10d one BUFx10 fed 72 loads of the group-data
# multiplexers over 24 fF of wire and sign-off read 323.7 ps of slew at its far loads at FF, and
# a BUFx16f fed 71 others with 28.9 fF, so that the farthest read 233.9 ps of slew and 76.9 ps
# of wire delay on the worst setup path (-2.3 ps at SS). eco_split gives the half of the loads
# nearest to a chosen pin a buffer of their own, placed at their centre; the driver then sees
# the buffer and the other half. Sourced by flow/akepa/eco_electrical.tcl.

# The library cell for the new buffer: the driver's own master where it is a buffer, else
# ECO_SPLIT_BUFFER.
proc eco_split_master {driver_inst} {
  set name [[$driver_inst getMaster] getName]
  if {[string match BUF* $name]} {
    return [lindex [get_lib_cells */$name] 0]
  }
  return [lindex [get_lib_cells */$::env(ECO_SPLIT_BUFFER)] 0]
}

# Splits net name: the ceil(n/2) loads nearest to seed (a load pin's full name) move behind a new
# buffer named prefix_N. Returns the buffer's name, or "" where the net has a port, no single
# driver or fewer than ECO_SPLIT_FANOUT loads.
proc eco_split {name seed prefix} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} { return "" }
  set drivers {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    } else {
      lappend loads $iterm
    }
  }
  if {[llength $drivers] != 1 || [llength $loads] < $::env(ECO_SPLIT_FANOUT)} { return "" }
  set seed_term [sta::sta_to_db_pin [get_pins $seed]]
  lassign [$seed_term getAvgXY] ok sx sy
  set ranked {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] ok x y
    lappend ranked [list [expr {abs($x - $sx) + abs($y - $sy)}] $x $y \
      [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  set near [lrange [lsort -integer -index 0 $ranked] 0 [expr {([llength $loads] + 1) / 2 - 1}]]
  set cx 0
  set cy 0
  foreach entry $near {
    set cx [expr {$cx + [lindex $entry 1]}]
    set cy [expr {$cy + [lindex $entry 2]}]
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set cx [expr {double($cx) / [llength $near] / $dbu}]
  set cy [expr {double($cy) / [llength $near] / $dbu}]
  incr ::eco_split_count
  set buffer ${prefix}_$::eco_split_count
  set old_driver [[[lindex $drivers 0] getInst] getName]
  set master [eco_split_master [[lindex $drivers 0] getInst]]
  insert_buffer -net [get_nets $name] -buffer_cell $master \
    -location [list $cx $cy] -buffer_name $buffer -net_name ${buffer}_net \
    -load_pins [get_pins [lmap entry $near { lindex $entry 3 }]]
  # the new cell is the driver of the seed's net, whatever name it was given
  set driver [[[sta::sta_to_db_pin [get_pins $seed]] getNet] getFirstOutput]
  if {$driver eq "NULL" || [[$driver getInst] getName] eq $old_driver
      || [[[$driver getInst] getMaster] getName] ne [get_property $master name]} {
    utl::error FLW 1013 "eco split: no buffer in front of the loads near $seed"
  }
  return [[$driver getInst] getName]
}

# Takes back a split: the buffer goes, and its loads return to the net that drives it.
proc eco_unsplit {buffer} {
  # remove_buffers with an empty list would strip every buffer of the design
  if {[llength [get_cells -quiet $buffer]] != 1} {
    utl::error FLW 1014 "eco split: no single buffer $buffer to take back"
  }
  remove_buffers [get_cells $buffer]
}

# Setup paths whose slack is under the margin and that reach one of their pins over more than
# ECO_SPLIT_WIRE ps of wire on a net of ECO_SPLIT_FANOUT loads or more: that net is split around
# the pin. A split is kept where it raises the endpoint's slack by a picosecond or more, leaves
# the worst setup slack no lower, each corner's hold slack no lower than it was or than
# hold_floor, and no load pin of the nets it touches over slew_limit; else it is taken back.
# Each round reads the paths again, since a split moves the worst path, and tries the first
# pin not tried yet; rounds stop when none is left or after 40. Returns the buffers kept.
proc eco_split_candidates {margin} {
  set candidates {}
  set paths [find_timing_paths -path_delay max -slack_max $margin \
    -group_path_count 200 -endpoint_path_count 1 -sort_by_slack]
  foreach path $paths {
    set end [get_full_name [get_property $path endpoint]]
    # each point's pin and arrival are read before anything that may update the timer, which
    # ends the points
    set points [lmap point [get_property $path points] {
      list [get_property $point pin] [get_property $point arrival]
    }]
    set previous ""
    foreach point $points {
      lassign $point pin arrival
      if {[get_property $pin direction] eq "input" && $previous ne ""
          && [llength [get_cells -quiet -of_objects $pin]] > 0} {
        set wire [expr {$arrival - $previous}]
        set net [get_nets -quiet -of_objects $pin]
        if {$wire > $::env(ECO_SPLIT_WIRE) && [llength $net] == 1
            && [llength [get_pins -quiet -of_objects $net -filter "direction==input"]] >= $::env(ECO_SPLIT_FANOUT)} {
          lappend candidates [list [get_full_name $net] [get_full_name $pin] $end $wire]
        }
      }
      set previous $arrival
    }
  }
  return $candidates
}

proc eco_split_setup {margin hold_floor slew_limit prefix} {
  set kept {}
  set tried [dict create]
  for {set round 0} {$round < 40} {incr round} {
    set next ""
    # the candidates are collected first: a path and its points die with the next timing update
    foreach candidate [eco_split_candidates $margin] {
      if {![dict exists $tried [lindex $candidate 1]]} {
        set next $candidate
        break
      }
    }
    if {$next eq ""} break
    lassign $next net pin end wire
    dict set tried $pin 1
    set end_before [pin_slack [get_pins $end] max]
    set worst_before [sta::worst_slack -max]
    set holds {}
    foreach corner $::env(CORNERS) {
      lappend holds $corner [expr {min($hold_floor, [sta::worst_slack_scene [sta::find_scene $corner] min] * 1e12)}]
    }
    set buffer [eco_split $net $pin $prefix]
    if {$buffer eq ""} continue
    set keep [expr {[pin_slack [get_pins $end] max] >= $end_before + 1.0
      && [sta::worst_slack -max] >= $worst_before}]
    foreach {corner floor} $holds {
      if {[sta::worst_slack_scene [sta::find_scene $corner] min] * 1e12 < $floor} { set keep 0 }
    }
    set slew [eco_cell_slew [get_cells $buffer]]
    if {$slew > $slew_limit} { set keep 0 }
    utl::info FLW 1015 [format "eco split: %s around %s (%.1f ps of wire), endpoint %s %.1f to %.1f ps, worst %.1f to %.1f ps, slew %.1f ps%s" \
      $net $pin $wire $end $end_before [pin_slack [get_pins $end] max] \
      $worst_before [sta::worst_slack -max] $slew [expr {$keep ? "" : ", taken back"}]]
    if {$keep} {
      lappend kept $buffer
    } else {
      eco_unsplit $buffer
    }
  }
  return $kept
}

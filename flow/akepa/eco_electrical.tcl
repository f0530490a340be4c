# Electrical repair of the routed and repaired top. The drivers of nets with a pin over the slew
# target (ECO_SLEW_TARGET, under the limit by what sign-off reads above this extraction) or the
# capacitance limit, read over the extracted wires, are sized up within their family, the
# smallest size that clears the net. The routed repair reads the cells that it adds without wire,
# so it can leave a small buffer on a long net: on Q6 it split eight nets across the tile row with
# HB1xp67, which drove up to 40 fF at sign-off. A net that no size clears is routed again on the
# highest two layers. Reads 5_route.odb and the extraction of
# flow/eco_extract.tcl, and writes 5_6_eco.odb for flow/eco_droute.tcl.
source [file join [file dirname [info script]] .. eco_load.tcl]
eco_read_routed 5_route.odb
set spef $::env(RESULTS_DIR)/5_route_extracted.spef
if {![file exists $spef] || [file mtime $spef] < [file mtime $::env(RESULTS_DIR)/5_route.odb]} {
  utl::error FLW 1001 "eco electrical: $spef is missing or older than 5_route.odb"
}
read_spef $spef
eco_read_constraints

# the routed state, before anything changes
source [file join [file dirname [info script]] eco_nets.tcl]
eco_snapshot

# pins over their slew or capacitance limit at any corner, from the timer's own check
proc over_limit {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

proc driver_of {pin} {
  set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
  if {[llength $net] == 0} { return "" }
  set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {[llength $driver] != 1} { return "" }
  return [get_cells -of_objects $driver]
}

# The larger sizes of a cell's family at its threshold flavor, smallest first. A hold buffer
# stands for a plain buffer. The family's own don't-use patterns are kept unless the cell itself
# matches one (the scan flops).
set dont_use [regexp -all -inline {\S+} $::env(DONT_USE_CELLS)]
proc barred {name} {
  foreach pattern $::dont_use {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}
proc larger {inst} {
  set cell [get_lib_cells -of_objects $inst]
  set name [get_property $cell name]
  if {![regexp {^([A-Z0-9]+?)x\w+_ASAP7_75t_(\w+)$} $name -> family flavor]} {
    return {}
  }
  if {[regexp {^HB\d$} $family]} {
    set family BUF
  }
  set area [get_property $cell area]
  set own_barred [barred $name]
  set sizes {}
  foreach candidate [get_lib_cells -quiet */${family}x*_ASAP7_75t_$flavor] {
    set candidate_name [get_property $candidate name]
    if {![regexp "^${family}x\[0-9\]" $candidate_name] || [string match *DC_* $candidate_name]} continue
    if {!$own_barred && [barred $candidate_name]} continue
    if {[get_property $candidate area] <= $area} continue
    lappend sizes [list [get_property $candidate area] $candidate_name]
  }
  return [lmap size [lsort -unique -real -index 0 $sizes] { lindex $size 1 }]
}

proc any_over {net_pins left} {
  foreach pin $net_pins {
    if {[lsearch -exact $left $pin] >= 0} { return 1 }
  }
  return 0
}

# each driver in turn: the first larger size after which no pin of its net is over
set_max_transition $::env(ECO_SLEW_TARGET) [current_design]
set pins [over_limit]
utl::info FLW 1002 "eco electrical: [llength $pins] pins over their slew or capacitance limit"
set drivers {}
foreach pin $pins {
  set driver [driver_of $pin]
  if {$driver eq ""} {
    utl::warn FLW 1003 "eco electrical: $pin has no single driving cell, left as it is"
    continue
  }
  lappend drivers [get_full_name $driver]
}

# A size is taken when it clears its net with a tenth of the slew limit to spare, since the net is
# routed again after the cell grows.
set_max_transition [expr {0.9 * $::env(ECO_SLEW_TARGET)}] [current_design]
set sized 0
set wire_limited {}
set wide_fallback [dict create]
foreach name [lsort -unique $drivers] {
  set inst [get_cells $name]
  set original [get_property [get_lib_cells -of_objects $inst] name]
  set net_pins [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $inst -filter "direction==output"]]]
  set net_pins [lmap pin $net_pins { get_full_name $pin }]
  set fixed 0
  set fallback ""
  foreach size [larger $inst] {
    replace_cell $inst [lindex [get_lib_cells */$size] 0]
    if {![any_over $net_pins [over_limit]]} {
      set fixed 1
      break
    }
    # the smallest size that clears the limit itself, where none leaves the tenth
    if {$fallback eq ""} {
      set_max_transition $::env(ECO_SLEW_TARGET) [current_design]
      if {![any_over $net_pins [over_limit]]} {
        set fallback $size
      }
      set_max_transition [expr {0.9 * $::env(ECO_SLEW_TARGET)}] [current_design]
    }
  }
  # A wide net that no size clears with the tenth to spare is split below instead.
  set loads [llength [get_pins -quiet -of_objects [get_nets -of_objects \
    [get_pins -of_objects $inst -filter "direction==output"]] -filter "direction==input"]]
  if {!$fixed && $fallback ne "" && $loads < $::env(ECO_SPLIT_FANOUT)} {
    replace_cell $inst [lindex [get_lib_cells */$fallback] 0]
    set fixed 1
  }
  # A net that no size clears is limited by its own wire. It keeps its driver and is routed again
  # on the two highest layers (eco_guide_upper). On Q6 one net across the tile row ran 104 um of
  # M3 in a channel, and its load read 345 ps with any size of its driver up to BUFx24. Routed
  # again at twice the width (Q7), it met the slew limit, but sign-off's deck bars a wire of an
  # even multiple of the minimum width on every layer, and the wide wire bent on M5 and broke the
  # RECTONLY rule where it met narrow shapes.
  if {!$fixed} {
    replace_cell $inst [lindex [get_lib_cells */$original] 0]
    set net_name [get_full_name [get_nets -of_objects [get_pins -of_objects $inst -filter "direction==output"]]]
    lappend wire_limited $net_name
    if {$fallback ne ""} {
      dict set wide_fallback $net_name [list $name $fallback]
    }
  }
  set now [get_property [get_lib_cells -of_objects $inst] name]
  if {$now ne $original} {
    incr sized
  }
  utl::info FLW 1004 [format "eco electrical: %s %s to %s%s" $name $original $now \
    [expr {$fixed ? "" : ", still over"}]]
}
set_max_transition $::env(ECO_SLEW_TARGET) [current_design]
set left [over_limit]
utl::info FLW 1005 "eco electrical: $sized drivers sized up; [llength $left] pins still over: [lrange $left 0 9]"

# A net that no size clears is split first: the half of its loads nearest to its worst pin get a
# buffer of their own (flow/akepa/split_nets.tcl). The split stands where neither net then has a
# pin over the target; else it is taken back and the net is guided over the highest layers below.
# (the placement check only sets up the placer's grid ahead of the new cells, so its verdict on
# the resized cells, not yet legalised, is caught; a split made ahead of it stopped the hold step
# below with a segmentation fault in the timer)
source [file join [file dirname [info script]] hold_cells.tcl]
catch {check_placement}
source [file join [file dirname [info script]] split_nets.tcl]
set ::eco_split_count 0
set split {}
set still_limited {}
foreach name [lsort -unique $wire_limited] {
  set worst ""
  set worst_slew 0.0
  foreach pin [get_pins -of_objects [get_nets $name] -filter "direction==input"] {
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew] && $slew > $worst_slew} {
      set worst_slew $slew
      set worst [get_full_name $pin]
    }
  }
  set buffer [expr {$worst eq "" ? "" : [eco_split $name $worst eco_split_slew]}]
  if {$buffer ne "" && [eco_cell_slew [get_cells $buffer]] <= $::env(ECO_SLEW_TARGET)} {
    lappend split "$name ($buffer)"
    continue
  }
  if {$buffer ne ""} {
    eco_unsplit $buffer
  }
  # a wide net that a size clears takes that size where its split does not serve
  if {[dict exists $wide_fallback $name]} {
    lassign [dict get $wide_fallback $name] driver size
    replace_cell [get_cells $driver] [lindex [get_lib_cells */$size] 0]
    incr sized
    utl::info FLW 1004 "eco electrical: $driver to $size, its split not taken"
    continue
  }
  lappend still_limited $name
}
set wire_limited $still_limited
utl::info FLW 1016 "eco electrical: [llength $split] nets split for slew: $split"

# Setup paths under the margin that reach a pin over a long wire on a wide net have that net split
# around the pin, where it gains; hold may fall to ECO_SWAP_HOLD_MARGIN, not further.
set setup_split [eco_split_setup $::env(ECO_SETUP_MARGIN) $::env(ECO_SWAP_HOLD_MARGIN) \
  $::env(ECO_SLEW_TARGET) eco_split_setup]
utl::info FLW 1017 "eco electrical: [llength $setup_split] nets split for setup; worst setup [format %.1f [sta::worst_slack -max]] ps"

# Hold misses that the swaps could not mend get hold cells in front of their endpoints, routed
# with the resized cells' nets. On Q6 one SS miss of -1.5 ps was left, a flop's output straight
# into another flop, where a slower flavor of the launching flop would have cost setup elsewhere.
# ECO_LAST_HOLD_CELLS, where set, is the ladder of cells that this step climbs, from the shortest
# delay to the longest.
if {[info exists ::env(HOLD_DELAY_CELLS)]} {
  unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
}
set hold_margin $::env(ECO_LAST_HOLD_MARGIN)
set ends [hold_ends $hold_margin]
set branches [hold_branch_pins $ends $hold_margin $::env(ECO_SETUP_MARGIN)]
set ladder [expr {[info exists ::env(ECO_LAST_HOLD_CELLS)] ? $::env(ECO_LAST_HOLD_CELLS) : {}}]
set added [hold_in_front [concat $ends $branches] $hold_margin $::env(ECO_SETUP_MARGIN) eco_hold_last $ladder]
utl::info FLW 1007 "eco electrical: $added hold cells in front of [llength $ends] endpoints under $hold_margin ps and [llength $branches] branch pins on their paths: [lrange [lmap pin $branches { get_full_name $pin }] 0 9]"

# only the resized and new cells move; their nets lose their wires and are guided again, without
# the resistance-aware route (see eco_release); they are the nets of a few dozen cells
eco_release "eco electrical" 0

# the nets that their own wire limits are guided over the highest two layers
set upper {}
foreach name [lsort -unique $wire_limited] {
  set pins [eco_guide_upper $name]
  if {$pins == 0} {
    utl::warn FLW 1009 "eco electrical: $name has a port or no single driver; its wires are kept"
    continue
  }
  lappend upper "$name ($pins pins)"
}
utl::info FLW 1006 "eco electrical: [llength $upper] nets guided again on $::env(MAX_ROUTING_LAYER) and the layer below: $upper"
orfs_write_db $::env(RESULTS_DIR)/5_6_eco.odb

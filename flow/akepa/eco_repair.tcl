# Routed repair, first of two stages (the second is flow/eco_droute.tcl). Against the extracted
# wires of the routed top it mends what the route left: clock pins over the clock slew limit,
# hold from the tiles into the top with the margin that the tiles' views lack against flat timing,
# slew and capacitance, setup and hold. New and resized cells are legalised with every other cell
# locked, and the nets that they touch lose their wires and are routed again globally. Every
# other net keeps its wires for the detailed route of the second stage. Writes 5_6_eco.odb.
source [file join [file dirname [info script]] .. eco_load.tcl]
eco_read_routed 5_route.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The flow's own extraction, made by flow/eco_extract.tcl. Cells and nets that the repair adds
# have no extracted wires: the timer reads them without wire, which the margins below allow for.
set spef $::env(RESULTS_DIR)/5_route_extracted.spef
if {![file exists $spef] || [file mtime $spef] < [file mtime $::env(RESULTS_DIR)/5_route.odb]} {
  utl::error FLW 980 "eco repair: $spef is missing or older than 5_route.odb"
}
read_spef $spef
eco_read_constraints

# insert_buffer names the cell and the net it makes (without names it stopped with a segmentation
# fault in this OpenROAD)
set ::eco_count 0
proc eco_buffer {kind net cell x y {loads {}}} {
  incr ::eco_count
  set arguments [list -net $net -buffer_cell $cell -location [list $x $y] \
    -buffer_name eco_${kind}_$::eco_count -net_name eco_${kind}_net_$::eco_count]
  if {[llength $loads] > 0} { lappend arguments -load_pins $loads }
  set driver_before [[sta::sta_to_db_net $net] getFirstOutput]
  insert_buffer {*}$arguments
  # the new buffer drives the first load, or is the only load left on the net
  if {[llength $loads] > 0} {
    set driver [[[sta::sta_to_db_pin [lindex $loads 0]] getNet] getFirstOutput]
    set inst [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
  } else {
    set inst NULL
    foreach iterm [[$driver_before getNet] getITerms] {
      if {![$iterm isOutputSignal]} { set inst [$iterm getInst] }
    }
  }
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne [get_property [lindex [get_lib_cells */$cell] 0] name]} {
    utl::error FLW 993 "eco repair: the buffer for $kind $::eco_count was not found"
  }
  return $inst
}
# sta::worst_slack and path properties are in the SDC's unit (ps); per-scene slack is in seconds
proc scene_hold {scene} { format %.1f [expr {[sta::worst_slack_scene [sta::find_scene $scene] min] * 1e12}] }
proc worst_hold {} {
  utl::info FLW 983 [format "eco repair: setup %.1f ps, hold %.1f ps (slow %s, fast %s)" \
    [sta::worst_slack -max] [sta::worst_slack -min] [scene_hold slow] [scene_hold fast]]
}
worst_hold

# the routed state, before anything changes
source [file join [file dirname [info script]] eco_nets.tcl]
eco_snapshot

# 1. Clock pins over the limit, at registers, macros and inside the tree. The tree's buffers were
# sized on estimates; a few sinks sit at the far end of a long branch. The driver is sized up
# first; a sink still over the limit gets a buffer of its own beside it, except at a macro, where
# a buffer cannot stand beside the pin. The limit is taken at the slow corner, whose clock slews
# run about a tenth above the typical corner's that sign-off and the clock report judge (run P15).
set clock_slew_limit $::env(ECO_CLOCK_SLEW)
proc clock_pin_slew {pin} {
  return [get_property $pin slew_max]
}
set clock_sinks {}
foreach pin [get_pins -hierarchical *] {
  if {[sta::is_clock $pin] && [get_property $pin direction] eq "input"} {
    lappend clock_sinks $pin
  }
}
proc clock_pins_over {limit} {
  set over {}
  foreach pin $::clock_sinks {
    if {[clock_pin_slew $pin] > $limit} { lappend over $pin }
  }
  return $over
}
set sized 0
set buffered 0
set over [clock_pins_over $clock_slew_limit]
utl::info FLW 984 "eco repair: [llength $over] clock pins over $clock_slew_limit ps at the slow corner"
set nets {}
foreach pin $over {
  set net [get_nets -of_objects $pin]
  if {[lsearch -exact $nets $net] < 0} { lappend nets $net }
}
foreach net $nets {
  set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
  if {$driver eq ""} continue
  set inst [get_cells -of_objects $driver]
  set cell [get_property [get_lib_cells -of_objects $inst] name]
  set loads [get_pins -of_objects $net -filter "direction == input"]
  # sizes up within the driver's family: BUFx*f and ICGx* of the same flavor
  if {[regexp {^(BUF|ICG)x([0-9p]+)([a-zA-Z]*)_ASAP7_75t_(.*)$} $cell -> family size suffix flavor]} {
    set best $cell
    set best_worst [tcl::mathfunc::max {*}[lmap pin $loads { clock_pin_slew $pin }]]
    foreach candidate [get_lib_cells -quiet */${family}x*_ASAP7_75t_$flavor] {
      set name [get_property $candidate name]
      if {$family eq "BUF" && ![string match *f_* $name]} continue
      if {[string match *DC_* $name]} continue
      replace_cell $inst $candidate
      set worst [tcl::mathfunc::max {*}[lmap pin $loads { clock_pin_slew $pin }]]
      if {$worst < $best_worst - 0.1} {
        set best $name
        set best_worst $worst
      }
    }
    replace_cell $inst [lindex [get_lib_cells */$best] 0]
    if {$best ne $cell} { incr sized }
  }
  # A sink still over the limit gets a buffer beside it. The sinks are judged together, before the
  # first buffer: once a pin of the net moves to a buffer, the timer reads the rest of the net
  # without wire (P15e left three sinks of one net at 99 ps that way).
  set still {}
  foreach pin $loads {
    if {[[[sta::sta_to_db_pin $pin] getInst] isBlock]} continue
    if {[clock_pin_slew $pin] > $clock_slew_limit} { lappend still $pin }
  }
  foreach pin $still {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
    eco_buffer clock $net $::env(ECO_CLOCK_BUFFER) [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [list $pin]
    incr buffered
  }
}
utl::info FLW 997 [format "eco repair: %d clock drivers sized up, %d clock pins given a buffer; %d pins over after" \
  $sized $buffered [llength [clock_pins_over $clock_slew_limit]]]

# 2. Nets across the tile row. The tiles block every routing layer, so a net between the north
# and south bands crosses in a channel between two tiles, on M3 for the most part, and runs along
# the bands to reach it: P15's 201 slew misses at the slow corner were 197 such nets, 240 to 270 um
# long for a 70 um crossing. A net whose loads see more than ECO_CROSSING_SLEW gets a buffer at the
# far mouth of its channel, found from its global-route guides, which drives the loads beyond it.
set tiles [get_cells -filter "ref_name == akepa_tile"]
set band_low 1e30
set band_high -1e30
foreach tile $tiles {
  set box [[sta::sta_to_db_inst $tile] getBBox]
  set band_low [expr {min($band_low, [$box yMin])}]
  set band_high [expr {max($band_high, [$box yMax])}]
}
set crossing_limit $::env(ECO_CROSSING_SLEW)
set mouth_gap [expr {round(2.5 * $dbu)}]
set crossings 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ni {SIGNAL}} continue
  # the channel: a guide that spans the tile row
  set channel ""
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    if {[$box yMin] <= $band_low && [$box yMax] >= $band_high} {
      set channel [expr {([$box xMin] + [$box xMax]) / 2}]
      break
    }
  }
  if {$channel eq ""} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  lassign [$driver getAvgXY] ok dx dy
  set north [expr {$dy >= $band_high}]
  set far {}
  set worst 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] ok x y
    if {($north && $y <= $band_low) || (!$north && $y >= $band_high)} {
      set pin [get_pins -quiet [$iterm getName]]
      if {$pin eq ""} continue
      lappend far $pin
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  if {[llength $far] == 0 || $worst <= $crossing_limit} continue
  set y [expr {$north ? $band_low - $mouth_gap : $band_high + $mouth_gap}]
  eco_buffer crossing [get_nets [$net getName]] $::env(ECO_CROSSING_BUFFER) \
    [expr {double($channel) / $dbu}] [expr {double($y) / $dbu}] $far
  incr crossings
}
utl::info FLW 989 "eco repair: $crossings nets across the tile row given a buffer at the far mouth of their channel"

# 3. Hold from the tiles into the top. The top reads the tiles' views, which gave tile7 to the east
# end 25.5 ps more hold slack at the fast corner than flat timing across both netlists did (run
# P15: +15.0 ps against -10.5 ps at drain_east[55]). Top registers fed from a tile output are held
# to ECO_TILE_HOLD_MARGIN by hold buffers in front of their inputs, where setup allows.
if {[info exists ::env(HOLD_DELAY_CELLS)]} {
  unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
}
source [file join [file dirname [info script]] hold_cells.tcl]
# the detailed placer's grid, which insert_buffer needs; the cells that steps 1 and 2 added are not
# legal yet, so its verdict is not wanted here
catch {check_placement}
set tile_margin $::env(ECO_TILE_HOLD_MARGIN)
set tile_outputs [get_pins -of_objects [get_cells -filter "ref_name == akepa_tile"] -filter "direction == output"]
set ends [hold_ends $tile_margin $tile_outputs]
utl::info FLW 986 "eco repair: [llength $ends] top endpoints fed from a tile with hold under $tile_margin ps"
set held [hold_in_front $ends $tile_margin $::env(ECO_SETUP_MARGIN) eco_hold]
utl::info FLW 998 "eco repair: $held hold cells in front of top registers fed from a tile"

# 4. Gated branches clocked too early for their inputs. A clock gate's registers that miss setup as
# capture while their own outputs have slack are clocked later, by buffers after the gate, as far
# as their outputs' setup and their inputs' hold allow. In P15 the checkpoint buffer's gated
# registers at x = 865 um were clocked 160 ps before the free registers at x = 280 um that feed
# them, which made 103 of the 139 setup misses.
proc clock_sinks {net} {
  # register and macro clock pins under a clock net, through the tree's buffers
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend sinks {*}[clock_sinks [$out getNet]]
        }
      }
    } else {
      lappend sinks $inst
    }
  }
  return $sinks
}
proc branch_slacks {insts} {
  # worst setup and hold at the registers' inputs, and worst setup through their outputs
  set capture 1e30
  set hold 1e30
  set launch 1e30
  foreach inst $insts {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      if {[get_property $pin is_clock]} continue
      set setup [get_property $pin slack_max]
      set early [get_property $pin slack_min]
      # an unconstrained pin reads INF
      if {![string is double -strict $setup]} { set setup 1e30 }
      if {![string is double -strict $early]} { set early 1e30 }
      if {[get_property $pin direction] eq "input"} {
        set capture [expr {min($capture, $setup)}]
        set hold [expr {min($hold, $early)}]
      } else {
        set launch [expr {min($launch, $setup)}]
      }
    }
  }
  return [list $capture $hold $launch]
}
set skew_margin $::env(ECO_SETUP_MARGIN)
set skew_hold $::env(ECO_HOLD_MARGIN)
set skewed 0
set skew_buffers 0
foreach gate [get_cells -filter "ref_name =~ ICG*"] {
  set db_gate [sta::sta_to_db_inst $gate]
  set gclk [$db_gate findITerm GCLK]
  if {$gclk eq "NULL" || [$gclk getNet] eq "NULL"} continue
  set sinks [clock_sinks [$gclk getNet]]
  if {[llength $sinks] == 0} continue
  lassign [branch_slacks $sinks] capture hold launch
  if {$capture >= $skew_margin || $launch <= $skew_margin || $hold <= $skew_hold} continue
  lassign [$gclk getAvgXY] ok x y
  set added {}
  for {set k 0} {$k < $::env(ECO_SKEW_BUFFERS)} {incr k} {
    set buffer [eco_buffer skew [get_nets [[$gclk getNet] getName]] $::env(ECO_SKEW_BUFFER) \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    lassign [branch_slacks $sinks] new_capture new_hold new_launch
    if {$new_launch < $skew_margin || $new_hold < $skew_hold || $new_capture <= $capture} {
      # remove_buffers with no instance would strip every buffer of the design
      set undo [get_cells [$buffer getName]]
      if {[llength $undo] != 1} {
        utl::error FLW 996 "eco repair: buffer [$buffer getName] not found to remove"
      }
      remove_buffers $undo
      break
    }
    lappend added [$buffer getName]
    set capture $new_capture
    if {$capture >= $skew_margin} break
  }
  if {[llength $added] > 0} {
    incr skewed
    incr skew_buffers [llength $added]
    utl::info FLW 992 [format "eco repair: gate %s clocked later by %d buffers: setup at its registers %.1f ps" \
      [get_full_name $gate] [llength $added] $capture]
  }
}
utl::info FLW 995 "eco repair: $skewed gated branches clocked later, $skew_buffers buffers"

# 5. Slew, capacitance, setup and hold, with the flow's hold cells for hold alone. Allowed in
# repair_design, the hold buffers split Q6's long nets across the tile row with HB1xp67, the
# smallest buffer, which drove up to 40 fF once routed.
if {[info exists ::env(HOLD_DELAY_CELLS)]} {
  set_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
}
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_last_gasp
if {[info exists ::env(HOLD_DELAY_CELLS)]} {
  unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
}
set_dont_use [get_lib_cells $::env(HOLD_BARRED_CELLS)]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN) \
  -max_iterations 600
unset_dont_use [get_lib_cells $::env(HOLD_BARRED_CELLS)]
worst_hold
set ends [hold_ends $::env(ECO_HOLD_MARGIN)]
set added [hold_in_front $ends $::env(ECO_HOLD_MARGIN) $::env(ECO_SETUP_MARGIN) eco_hold_end]
utl::info FLW 979 "eco repair: $added hold cells in front of [llength $ends] endpoints that the repair left under $::env(ECO_HOLD_MARGIN) ps"
worst_hold

# 6. New and resized cells legalised, the nets that they touch without wires and guided again
eco_release "eco repair"
orfs_write_db $::env(RESULTS_DIR)/5_6_eco.odb

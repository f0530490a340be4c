set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set root [$block findInst clock_tree_root]
if {$root eq "NULL"} {
  utl::error FLW 950 "clock balance: clock_tree_root is missing, so the tile tree was not built ahead of the register tree"
}
if {![info exists ::env(TILE_CLOCK_INSERTION)]} {
  utl::error FLW 951 "clock balance: TILE_CLOCK_INSERTION is not set"
}
set tile_insertion $::env(TILE_CLOCK_INSERTION)

# The late arrival in ps of the rising clk edge at a pin, at one corner.
proc clock_arrival {pin corner} {
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  set arrival ""
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ (\S+) \S+ clk \^ \(clock prop\)} [$path tag] -> scene] && $scene eq $corner} {
      set arrival [expr {[$path arrival] * 1e12}]
    }
  }
  $paths finish
  return $arrival
}

proc mean_arrival {pins corner} {
  set sum 0.0
  foreach pin $pins {
    set arrival [clock_arrival $pin $corner]
    if {$arrival eq ""} {
      utl::error FLW 953 "clock balance: [get_full_name $pin] sees no clk at the $corner corner"
    }
    set sum [expr {$sum + $arrival}]
  }
  return [expr {$sum / [llength $pins]}]
}

# How far the tile pins lead the registers beyond the tile's own insertion delay, in ps at the
# slow corner. Positive means the tiles are clocked too early.
proc tile_lead {} {
  sta::find_timing
  set registers [mean_arrival $::clock_balance_registers slow]
  set tiles [mean_arrival $::clock_balance_tiles slow]
  return [expr {$registers - $tiles - $::env(TILE_CLOCK_INSERTION)}]
}

# A delay stage beside the clk port, between the port and the given loads. Parasitics are estimated
# again on its two nets only, because a full estimate makes the timer start over at 20 s a step.
proc delay_stage {name loads x y} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set stage [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] $name]
  $stage setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $stage setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$stage findITerm A] connect [[$block findBTerm clk] getNet]
  [$stage findITerm Y] connect $output
  est::estimate_parasitic_net [get_nets clk]
  est::estimate_parasitic_net [get_nets ${name}_out]
  return $stage
}

# The nets from a register clock pin up to the clk port, each with its driver and that driver's
# clock input.
proc clock_chain {pin} {
  set chain {}
  set net [[sta::sta_to_db_pin $pin] getNet]
  while {$net ne "NULL" && [$net getBTermCount] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    lappend chain [list $net $inst $input]
    set net [[$inst findITerm $input] getNet]
  }
  lappend chain [list $net "" ""]
  return $chain
}

# The distance in dbu from a point to the nearest pin on a net, and that pin's location.
proc nearest_pin {net x y} {
  set nearest [list 1e12 $x $y]
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
    if {$distance < [lindex $nearest 0]} {
      set nearest [list $distance $pin_x $pin_y]
    }
  }
  return $nearest
}

# A clock buffer at a point in dbu, driving a new net.
proc feed_buffer {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

proc estimate_nets {names} {
  foreach name $names {
    est::estimate_parasitic_net [get_nets $name]
  }
  sta::find_timing
}

# The SRAM's feed from a clock net: a tap buffer beside the net's pin nearest to the SRAM, then
# repeaters at most CLOCK_MAX_REACH um apart, and the largest buffer to drive the clock pin, whose
# 25 fF lie at the far end of the pin channel for the north SRAMs. Returns the net into that driver.
proc build_feed {name source pin pin_x pin_y} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [nearest_pin $source $pin_x $pin_y] distance tap_x tap_y
  set stage [feed_buffer ${name}_tap BUFx12f_ASAP7_75t_L $tap_x $tap_y $source]
  set nets [list [$source getName] ${name}_tap_out]
  set count [expr {int(ceil($distance / double($::env(CLOCK_MAX_REACH) * $dbu))) - 1}]
  for {set step 1} {$step <= $count} {incr step} {
    set fraction [expr {$step / ($count + 1.0)}]
    set stage [feed_buffer ${name}_repeater$step BUFx12f_ASAP7_75t_L \
      [expr {$tap_x + ($pin_x - $tap_x) * $fraction}] [expr {$tap_y + ($pin_y - $tap_y) * $fraction}] \
      [[$stage findITerm Y] getNet]]
    lappend nets ${name}_repeater${step}_out
  }
  set feed [[$stage findITerm Y] getNet]
  set driver [feed_buffer ${name}_driver BUFx24_ASAP7_75t_L $pin_x $pin_y $feed]
  lappend nets ${name}_driver_out
  $pin connect [[$driver findITerm Y] getNet]
  estimate_nets $nets
  return $feed
}

proc remove_feed {name pin} {
  set block [ord::get_db_block]
  $pin disconnect
  set source ""
  foreach inst [$block getInsts] {
    if {![regexp "^${name}_(tap|repeater\[0-9\]+|driver)\$" [$inst getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {[$inst getName] eq "${name}_tap"} {
      set source [[$inst findITerm A] getNet]
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  estimate_nets [list [$source getName]]
}

# The driver of a net of the register tree, or nothing for the tile tree, a port or a macro.
proc tree_driver {net} {
  if {[$net getSigType] ne "CLOCK" || [$net getBTermCount]} {
    return ""
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[$driver getInst] isBlock]} {
    return ""
  }
  set name [[$driver getInst] getName]
  if {[string match clock_tree_* $name] && ![regexp {^clock_tree_(reach|split)[0-9]+$} $name]} {
    return ""
  }
  return $driver
}

# Repeaters toward the sinks of a net that lie farther than CLOCK_MAX_REACH um from its driver,
# one for each side, at an equal share of the distance that keeps each step within it. Returns
# their output nets.
proc reach_repeaters {net driver_x driver_y loads} {
  set sides [dict create]
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    set dx [expr {$x - $driver_x}]
    set dy [expr {$y - $driver_y}]
    if {abs($dx) + abs($dy) <= $::reach} continue
    if {abs($dx) >= abs($dy)} {
      set side [expr {$dx > 0 ? "east" : "west"}]
    } else {
      set side [expr {$dy > 0 ? "north" : "south"}]
    }
    dict lappend sides $side [list $iterm $x $y]
  }
  set outputs {}
  dict for {side far} $sides {
    set xs [lsort -integer [lmap entry $far {lindex $entry 1}]]
    set ys [lsort -integer [lmap entry $far {lindex $entry 2}]]
    set middle [expr {[llength $xs] / 2}]
    set target_x [lindex $xs $middle]
    set target_y [lindex $ys $middle]
    set distance [expr {abs($target_x - $driver_x) + abs($target_y - $driver_y)}]
    set fraction [expr {1.0 / ceil($distance / double($::reach))}]
    set repeater [feed_buffer clock_tree_reach[incr ::repeaters] BUFx12f_ASAP7_75t_L \
      [expr {$driver_x + ($target_x - $driver_x) * $fraction}] \
      [expr {$driver_y + ($target_y - $driver_y) * $fraction}] $net]
    set output [[$repeater findITerm Y] getNet]
    foreach entry $far {
      [lindex $entry 0] disconnect
      [lindex $entry 0] connect $output
    }
    lappend outputs $output
  }
  return $outputs
}

# A buffer beside a driver at a point in dbu that takes every load of its net, where one of them
# lies farther than CLOCK_GATE_REACH um from that point. Returns the buffer's net, or nothing.
proc beside_buffer {name master x y net loads} {
  set far 0
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found load_x load_y
    if {abs($load_x - $x) + abs($load_y - $y) > $::gate_reach} {
      set far 1
    }
  }
  if {!$far} {
    return ""
  }
  set output [[[feed_buffer $name $master $x $y $net] findITerm Y] getNet]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  return $output
}

# long nets of the register tree
# Every net of the tree whose sinks lie farther than CLOCK_MAX_REACH um from its driver gets a
# repeater toward them, at an equal share of the distance that keeps each step within it, and the
# repeater's own net is treated the same way, so that a long run becomes a chain. Sinks on
# different sides of the driver get a repeater each. In run Q8 the builder's nets ran up to 150 um,
# and a single repeater among the far sinks still drove 220 um of wire along a haul
# (clock_tree_reach45, 164 ps at the typical corner). A clock gate with a sink farther than
# CLOCK_GATE_REACH um drives only a buffer beside it, since an ICGx1 on the 122 um from _79533_
# to its branch's root buffer gave 192 ps.
set ::gate_reach [expr {$::env(CLOCK_GATE_REACH) * $dbu}]
set ::reach [expr {$::env(CLOCK_MAX_REACH) * $dbu}]
set ::repeaters 0
set gate_buffers 0
for {set pass 1} {$pass <= 16} {incr pass} {
  set added 0
  foreach net [$block getNets] {
    set driver [tree_driver $net]
    if {$driver eq ""} continue
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    lassign [$driver getAvgXY] found driver_x driver_y
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads $iterm
      }
    }

    # gate output
    if {[string match ICG* $master]} {
      set name clock_gate_buffer[expr {$gate_buffers + 1}]
      if {[beside_buffer $name BUFx12f_ASAP7_75t_L $driver_x $driver_y $net $loads] ne ""} {
        incr gate_buffers
        incr added
      }
      continue
    }

    incr added [llength [reach_repeaters $net $driver_x $driver_y $loads]]
  }
  if {!$added} break
}
if {$::repeaters || $gate_buffers} {
  detailed_placement
}
utl::info FLW 946 "clock balance: $gate_buffers clock gates given an output buffer and $::repeaters repeaters toward sinks farther than $::env(CLOCK_MAX_REACH) um, in $pass passes"

# slew of the register tree
# A net of the tree whose sinks see more than CLOCK_TREE_SLEW ps at the slow corner gets a
# stronger driver, and where the largest buffer is not enough, its farther half of sinks move to
# a buffer of their own. In run Q8 the builder's BUFx12f drove up to 16 branch buffers within
# 60 um, 82 ps at the typical corner (clknet_3_5_0_clock_north_east_out_regs).
proc worst_sink_slew {net corner} {
  set worst 0.0
  foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] {
    set vertex [lindex [$pin vertices] 0]
    foreach edge {rise fall} {
      set worst [expr {max($worst, [$vertex slew_scenes_string $edge $corner max 0 2])}]
    }
  }
  return $worst
}

estimate_parasitics -placement
set strengths {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set sized 0
set splits 0
for {set pass 1} {$pass <= 16} {incr pass} {
  sta::find_timing
  set before [expr {$sized + $splits}]
  set changed {}
  foreach net [$block getNets] {
    set driver [tree_driver $net]
    if {$driver eq ""} continue
    set inst [$driver getInst]
    set strength [lsearch $strengths [[$inst getMaster] getName]]
    if {$strength < 0 || [worst_sink_slew $net slow] <= $::env(CLOCK_TREE_SLEW)} continue
    if {$strength < [llength $strengths] - 1} {
      replace_cell [$inst getName] [lindex $strengths [expr {$strength + 1}]]
      incr sized
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      lappend loads [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y $iterm]
    }
    if {[llength $loads] < 2} continue
    set far [lrange [lsort -real -index 0 $loads] [expr {[llength $loads] / 2}] end]
    set xs [lsort -integer [lmap entry $far {lindex $entry 1}]]
    set ys [lsort -integer [lmap entry $far {lindex $entry 2}]]
    set middle [expr {[llength $xs] / 2}]
    set buffer [feed_buffer clock_tree_split[incr splits] BUFx12f_ASAP7_75t_L [lindex $xs $middle] \
      [lindex $ys $middle] $net]
    set output [[$buffer findITerm Y] getNet]
    foreach entry $far {
      [lindex $entry 3] disconnect
      [lindex $entry 3] connect $output
    }
    lappend changed $net $output
  }
  foreach net $changed {
    est::estimate_parasitic_net [get_nets [$net getName]]
  }
  if {$sized + $splits == $before} break
}
if {$splits} {
  detailed_placement
  estimate_parasitics -placement
}
utl::info FLW 947 "clock balance: $sized tree buffers sized up and $splits split for sinks over $::env(CLOCK_TREE_SLEW) ps at the slow corner, in $pass passes"

source [file join [file dirname [info script]] gate_balance.tcl]

# srams
# Each SRAM is clocked by a feed of its own, 50 ps ahead of its earliest writer at the slow corner
# and 35 ps at the fast one, for the macro's 50 ps of input hold. On the register tree the SRAMs came 30 to 130 ps behind
# their writers, and taps on nets within 120 um of the SRAM stayed up to 200 ps behind them
# (runs P6 and P7), because only the tree's last levels pass that close. The feed therefore starts
# on the writer's clock path above its clock gate, wherever that path's nearest pin lies: the nets
# on it are tried upwards from the first that leads the target by 40 ps, until the SRAM comes
# ahead of the target. A tap buffer there drives the wire to the SRAM through repeaters, and delay
# stages beside the SRAM, ahead of its driver, take up the rest.
estimate_parasitics -placement
sta::find_timing
set register_pins {}
foreach pin [all_registers -edge_triggered -clock_pins -clock clk] {
  dict set register_pins $pin 1
}
foreach sram [$block getInsts] {
  if {[[$sram getMaster] getName] ne "fakeram7_256x256"} continue
  set pin [$sram findITerm clk]
  if {[$pin getNet] ne "NULL"} {
    utl::error FLW 952 "clock balance: [$sram getName]/clk is already on [[$pin getNet] getName]"
  }
  set sram_pin [get_pins [$sram getName]/clk]

  set writer ""
  set inputs [get_pins -of_objects [get_cells [$sram getName]] -filter "direction == input"]
  foreach launch [get_fanin -to $inputs -startpoints_only -flat] {
    set clock_pin [[$launch instance] find_pin CLK]
    if {$clock_pin eq "NULL" || ![dict exists $register_pins $clock_pin]} continue
    set arrival [clock_arrival $clock_pin slow]
    if {$arrival ne "" && ($writer eq "" || $arrival < [lindex $writer 1])} {
      set writer [list $clock_pin $arrival]
    }
  }
  if {$writer eq ""} {
    utl::error FLW 957 "clock balance: no clocked register writes [$sram getName]"
  }
  lassign $writer writer_pin writer_arrival
  set target [expr {$writer_arrival - 50.0}]
  set writer_fast [clock_arrival $writer_pin fast]
  set target_fast [expr {$writer_fast - 35.0}]

  # feed
  lassign [$pin getAvgXY] found pin_x pin_y
  set box [$sram getBBox]
  set pin_x [expr {$pin_x - [$box xMin] < [$box xMax] - $pin_x ? [$box xMin] - 4 * $dbu : [$box xMax] + 3 * $dbu}]
  set name clock_tree_[string map {.macro ""} [$sram getName]]
  set chain [clock_chain $writer_pin]
  set gates [lsearch -glob -all [lmap link $chain {expr {[lindex $link 1] eq "" ? "" : [[[lindex $link 1] getMaster] getName]}}] ICG*]
  set first [expr {[llength $gates] ? [lindex $gates end] + 1 : 0}]
  foreach link [lrange $chain $first end] {
    set source [lindex $link 0]
    set driver [$source getFirstOutput]
    if {$driver ne "NULL"} {
      set arrival [clock_arrival [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] slow]
      if {$arrival eq "" || $arrival > $target - 40.0} continue
    }
    set feed [build_feed $name $source $pin $pin_x $pin_y]
    set arrival [clock_arrival $sram_pin slow]
    set fast [clock_arrival $sram_pin fast]
    if {($arrival <= $target && $fast <= $target_fast) || $driver eq "NULL"} break
    remove_feed $name $pin
  }
  set count [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] ${name}_repeater*]]

  # delay stages up to the target
  set delays 0
  while {$arrival < $target - 10.0 && $fast < $target_fast - 10.0 && $delays < 24} {
    incr delays
    set delay [feed_buffer ${name}_delay$delays BUFx4_ASAP7_75t_L $pin_x [expr {$pin_y - $delays * 0.27 * $dbu}] $feed]
    set driver_input [[$block findInst ${name}_driver] findITerm A]
    $driver_input disconnect
    $driver_input connect [[$delay findITerm Y] getNet]
    set feed [[$delay findITerm Y] getNet]
    estimate_nets [list [[[$delay findITerm A] getNet] getName] [$feed getName]]
    set arrival [clock_arrival $sram_pin slow]
    set fast [clock_arrival $sram_pin fast]
    if {$arrival > $target || $fast > $target_fast} {
      # one stage too many: the last one goes again
      set input [[$delay findITerm A] getNet]
      $driver_input disconnect
      $driver_input connect $input
      odb::dbInst_destroy $delay
      odb::dbNet_destroy $feed
      set feed $input
      estimate_nets [list [$feed getName]]
      set arrival [clock_arrival $sram_pin slow]
      set fast [clock_arrival $sram_pin fast]
      incr delays -1
      break
    }
  }
  utl::info FLW 958 [format "clock balance: %s fed from %s through %d repeaters and %d delay stages, clocked at %.1f ps (fast %.1f), its earliest writer at %.1f ps (fast %.1f)" \
    [$sram getName] [$source getName] $count $delays $arrival $fast $writer_arrival $writer_fast]
}

# join the tile tree
set register_feed [$clock_net getITerms]
set tile_feed [list [$root findITerm A]]
[$root findITerm A] connect $clock_net
estimate_parasitics -placement

# tile insertion
# The register tree is known only now, so the two trees are set apart here by delay stages beside
# the port: in front of the tile root if the tiles lead, or in front of the register roots if
# they lag.
set ::clock_balance_registers {}
foreach pin [all_registers -edge_triggered -clock_pins -clock clk] {
  if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    lappend ::clock_balance_registers $pin
  }
}
set ::clock_balance_tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "akepa_tile"} {
    lappend ::clock_balance_tiles [get_pins [$inst getName]/clk]
  }
}
set lead [tile_lead]
set start $lead
set port_x [expr {[[$clock_port getBBox] xCenter] / double($dbu)}]
set stages 0
while {abs($lead) > 5.0 && $stages < 16} {
  incr stages
  set y [expr {3.0 + 0.54 * $stages}]
  if {$lead > 0} {
    set stage [delay_stage clock_tree_tile_delay$stages $tile_feed [expr {$port_x + 2.0}] $y]
    set tile_feed [list [$stage findITerm A]]
  } else {
    set stage [delay_stage clock_tree_register_delay$stages $register_feed [expr {$port_x - 2.0}] $y]
    set register_feed [list [$stage findITerm A]]
  }
  set previous $lead
  set lead [tile_lead]
  utl::info FLW 955 "clock balance: [$stage getName] leaves [format %.1f $lead] ps"

  # Once the lead changes sign, the last stage is sized for the smallest remainder, and what is
  # left goes to the other side.
  if {($previous > 0) != ($lead > 0)} {
    set best [list BUFx4_ASAP7_75t_L $lead]
    foreach master {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} {
      replace_cell [$stage getName] $master
      est::estimate_parasitic_net [get_nets clk]
      est::estimate_parasitic_net [get_nets [$stage getName]_out]
      set lead [tile_lead]
      utl::info FLW 999 "clock balance: [$stage getName] as $master leaves [format %.1f $lead] ps"
      if {abs($lead) < abs([lindex $best 1])} {
        set best [list $master $lead]
      }
    }
    replace_cell [$stage getName] [lindex $best 0]
    est::estimate_parasitic_net [get_nets clk]
    est::estimate_parasitic_net [get_nets [$stage getName]_out]
    set lead [lindex $best 1]
  }
}

source [file join [file dirname [info script]] port_balance.tcl]

# clock ports
# A clock port whose loads reach farther than CLOCK_GATE_REACH um drives only a buffer beside it,
# which takes every load, so that the trees below keep their balance, and its net gets repeaters
# toward far sinks. In run C3 the placement estimate gave 77 ps on clk and 88 ps on ring_clk at the
# typical corner, at root buffers about 100 um from the port.
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [$port getIoType] ne "INPUT"} continue
  set box [$port getBBox]
  set port_x [$box xCenter]
  set port_y [$box yCenter]
  set loads [$net getITerms]
  set core [$block getCoreArea]
  set output [beside_buffer clock_port_[$port getName] BUFx24_ASAP7_75t_L $port_x \
    [expr {max($port_y, [$core yMin])}] $net $loads]
  if {$output eq ""} continue
  # The clk port's loads are the roots of the tile tree and the register tree, balanced against
  # each other above, so they take no repeaters.
  set chain 0
  set nets [list $output]
  foreach iterm $loads {
    if {[regexp {^clock_tree_(root|tile_delay[0-9]+|register_delay[0-9]+)$} [[$iterm getInst] getName]]} {
      set nets {}
    }
  }
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      set driver [$net getFirstOutput]
      lassign [$driver getAvgXY] found driver_x driver_y
      set sinks [lsearch -all -inline -not [$net getITerms] $driver]
      set added [reach_repeaters $net $driver_x $driver_y $sinks]
      incr chain [llength $added]
      lappend next {*}$added
    }
    set nets $next
  }
  utl::info FLW 948 "clock balance: [$port getName] drives a buffer beside it, which takes its [llength $loads] loads, and $chain repeaters"
}

detailed_placement -incremental
estimate_parasitics -placement
utl::info FLW 954 "clock balance: tiles led by [format %.1f $start] ps beyond their $tile_insertion ps, [format %.1f [tile_lead]] ps after $stages delay stages"

# port budgets count from the built tree, so the constraints are read again before repair
set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -placement

repair_timing_helper -setup
unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
set_dont_use [get_lib_cells $::env(HOLD_BARRED_CELLS)]
repair_timing_helper -hold
unset_dont_use [get_lib_cells $::env(HOLD_BARRED_CELLS)]
detailed_placement

# the tree as built, with placement parasitics
report_clock_latency > $::env(REPORTS_DIR)/4_clock_latency.txt

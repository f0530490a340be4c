# Bookkeeping of a repair on the routed top (flow/akepa/eco_repair.tcl, flow/akepa/eco_electrical.tcl).
# eco_snapshot records the routed state before the repair changes anything; eco_release
# legalises what the repair changed and takes the wires off the nets that it touched, which the
# incremental global route then guides again. Every other net keeps its wires.

proc eco_guide_key {net} {
  set key {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend key [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  return $key
}

proc eco_pin_key {net} {
  set key {}
  foreach iterm [$net getITerms] {
    lappend key [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $key]
}

proc eco_snapshot {} {
  set block [ord::get_db_block]

  # each instance's master and place
  set ::eco_routed [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    dict set ::eco_routed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }

  # each net's guides and pins
  set ::eco_guides_before [dict create]
  set ::eco_pins_before [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    dict set ::eco_guides_before [$net getName] [eco_guide_key $net]
    dict set ::eco_pins_before [$net getName] [eco_pin_key $net]
  }

  remove_fillers
  # the global route's own layer adjustments, without its long-wire split
  source [file join $::eco_nets_dir grt_adjust.tcl]
  global_route -start_incremental
}

# resistance_aware 0 routes the touched nets without the timer's help. The electrical repair needs
# it: with hold cells inserted and taken back since global_route -start_incremental, the
# resistance-aware end of the incremental route handed the timer a pin that no longer exists and
# stopped (ORD-2018, then signal 11 in OpenSTA on Q10c's routed repair, and "basic_string:
# construction from null" on Q10's); the same end without it went through.
proc eco_release {label {resistance_aware 1}} {
  set block [ord::get_db_block]
  set routed $::eco_routed

  # Only new and resized cells may move: every other placed cell is locked while they are
  # legalised, so that no routed net is disturbed.
  set changed {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $routed $name]} {
      lappend changed $inst
      continue
    }
    if {[lindex [dict get $routed $name] 0] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # The nets that the repair touched: those of new cells, of cells placed anew or of another
  # footprint, and every net whose pins changed. A flavor swap in place keeps its pins.
  set dirty [dict create]
  set moved 0
  foreach inst $changed {
    set name [$inst getName]
    if {[dict exists $routed $name]} {
      lassign [dict get $routed $name] master x y
      set old [[ord::get_db] findMaster $master]
      if {[list $x $y] eq [$inst getLocation] && [$old getWidth] == [[$inst getMaster] getWidth]} continue
      incr moved
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set dirty [$net getName] 1
      }
    }
  }
  set removed 0
  foreach name [dict keys $routed] {
    if {[$block findInst $name] eq "NULL"} { incr removed }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $::eco_pins_before $name] || [dict get $::eco_pins_before $name] ne [eco_pin_key $net]} {
      dict set dirty $name 1
    }
  }
  foreach name [dict keys $dirty] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set options [list -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt]
  if {$resistance_aware} {
    lappend options -resistance_aware
  }
  global_route -end_incremental {*}$options

  # Only the touched nets were routed again globally; every other net keeps its guides.
  set rerouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $dirty $name] && [dict get $::eco_guides_before $name] ne [eco_guide_key $net]} {
      incr rerouted
    }
  }
  # The wires of every other net stay. With them, the detailed router starts from the first route
  # and mends only what changed (Q5's route given to it again: 202 violations a tenth of the way
  # into its first pass, against 3,788 when routing from the guides alone).
  utl::info FLW 987 [format "%s: %d new or resized cells (%d of them placed anew), %d removed; %d nets touched, %d others given new guides" \
    $label [llength $changed] $moved $removed [dict size $dirty] $rerouted]
}
set ::eco_nets_dir [file dirname [info script]]

# The gcell of the global route's grid that holds coordinate v, as its low and high edge.
proc eco_gcell_span {grid v edge} {
  set i [lsearch -sorted -integer -bisect $grid $v]
  if {$i < 0} { set i 0 }
  set lo [lindex $grid $i]
  set hi [expr {$i + 1 < [llength $grid] ? [lindex $grid [expr {$i + 1}]] : $edge}]
  return [list $lo $hi]
}

# Guides a net anew on the two highest routing layers: a stack from each pin's own layer up to
# the highest, a trunk on the horizontal one along the driver's gcell row, and a drop on the
# vertical one from that row to each load. The net loses its wires and the detailed router takes
# it from these guides. Meant for a net whose slew its own wire sets: on the top, one net ran
# 104 um of M3 in the channel between two tiles and read 345 ps at its load with any driver,
# where M7 straight over the tile (open there between the tile's straps) has about a third of
# M3's resistance per micron. Returns the number of pins guided, or 0 where the net has a port
# or not exactly one driver, which is left as it is.
proc eco_guide_upper {name} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} { return 0 }
  set top [$tech findLayer $::env(MAX_ROUTING_LAYER)]
  set below [$tech findRoutingLayer [expr {[$top getRoutingLevel] - 1}]]
  if {[$top getDirection] eq "VERTICAL" && [$below getDirection] eq "HORIZONTAL"} {
    set vertical $top
    set horizontal $below
  } elseif {[$top getDirection] eq "HORIZONTAL" && [$below getDirection] eq "VERTICAL"} {
    set vertical $below
    set horizontal $top
  } else {
    utl::error FLW 1008 "eco guides: [$top getName] and [$below getName] do not cross"
  }
  set grid [$block getGCellGrid]
  set gx [$grid getGridX]
  set gy [$grid getGridY]
  set die [$block getDieArea]

  # each pin's gcell and lowest layer; the driver first
  set driver {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set level 99
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        set layer [$shape getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
          set level [expr {min($level, [$layer getRoutingLevel])}]
        }
      }
    }
    set pin [list [eco_gcell_span $gx $x [$die xMax]] [eco_gcell_span $gy $y [$die yMax]] $level]
    if {[$iterm isOutputSignal]} {
      lappend driver $pin
    } else {
      lappend loads $pin
    }
  }
  if {[llength $driver] != 1 || [llength $loads] == 0} { return 0 }
  set driver [lindex $driver 0]

  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set top_level [$top getRoutingLevel]
  set guide {apply {{net layer via box} {
    odb::dbGuide_create $net $layer $via [odb::new_Rect {*}$box] 0
  }}}

  # the stack over each pin, from its own layer to the highest
  foreach pin [concat [list $driver] $loads] {
    lassign $pin cx cy level
    set box [list [lindex $cx 0] [lindex $cy 0] [lindex $cx 1] [lindex $cy 1]]
    for {set l $level} {$l < $top_level} {incr l} {
      set g [{*}$guide $net [$tech findRoutingLayer $l] [$tech findRoutingLayer [expr {$l + 1}]] $box]
      if {$l == $level} { $g setIsConnectedToTerm 1 }
    }
    {*}$guide $net $top $top $box
  }

  # the horizontal trunk along the driver's row, and a vertical drop to each load
  lassign $driver dx dy
  set xs [list {*}$dx]
  foreach pin $loads {
    lassign $pin cx cy
    lappend xs {*}$cx
    set y0 [expr {min([lindex $cy 0], [lindex $dy 0])}]
    set y1 [expr {max([lindex $cy 1], [lindex $dy 1])}]
    {*}$guide $net $vertical $vertical [list [lindex $cx 0] $y0 [lindex $cx 1] $y1]
    {*}$guide $net $horizontal $vertical [list [lindex $cx 0] [lindex $dy 0] [lindex $cx 1] [lindex $dy 1]]
  }
  {*}$guide $net $horizontal $horizontal \
    [list [tcl::mathfunc::min {*}$xs] [lindex $dy 0] [tcl::mathfunc::max {*}$xs] [lindex $dy 1]]
  return [expr {1 + [llength $loads]}]
}

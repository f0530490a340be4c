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

proc eco_release {label} {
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
  global_route -end_incremental -resistance_aware \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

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

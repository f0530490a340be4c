# Routed repair, second stage: the detailed route of the design that flow/akepa/eco_repair.tcl
# left, then the fill cells go back. Reads 5_6_eco.odb and writes 5_route.odb.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_6_eco.odb 5_route.sdc

set block [ord::get_db_block]

# The router stopped Q6's route in its third pass with DRT-1231 (a pin without access point) on
# the untouched scan enable net of east_end.east.queue[1][50], though pin access had found one
# there. The nets on the pins named here lose their wires and are routed from their guides, those
# of the configuration and those on which an earlier attempt of this stage stopped
# (flow/eco_route.sh).
set release_pins $::env(ECO_ROUTE_RELEASE_PINS)
if {[info exists ::env(ECO_ROUTE_RETRY_PINS)]} {
  append release_pins " $::env(ECO_ROUTE_RETRY_PINS)"
}
foreach pin [regexp -all -inline {\S+} $release_pins] {
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 981 "eco route: pin $pin is not in the database"
  }
  set net [$iterm getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  utl::info FLW 982 "eco route: the wires of [$net getName] on $pin removed"
}

# The router looks up a pin's access points in every window that holds a contact of the pin's wire,
# and stops with DRT-1231 where a window holds none. Q10's repair route stopped so three times on
# untouched SDFHx1 flops, each at an M2 wire end that lay on a grid line of its window, or along
# the long M2 bar of SE, SI or D away from any access point. Pin access therefore runs first on the
# repaired placement, and every net with such a contact loses its wires and is routed from its
# guides.
set access_arguments {}
append_env_var access_arguments dbProcessNode -db_process_node 1
append_env_var access_arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var access_arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
pin_access {*}$access_arguments

set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
foreach line $grid_x { set on_grid_x($line) 1 }
foreach line $grid_y { set on_grid_y($line) 1 }

# closed grid spans that hold a coordinate, two where it lies on a line
proc grid_spans {value lines} {
  set index [lsearch -sorted -integer -bisect $lines $value]
  set low [lindex $lines $index]
  set high [lindex $lines [expr {$index + 1}]]
  if {$high eq ""} { set high $low }
  set spans [list [list $low $high]]
  if {$value == $low && $index > 0} {
    lappend spans [list [lindex $lines [expr {$index - 1}]] $low]
  }
  return $spans
}

# access points of every master pin over all of its access classes, from the cell origin
foreach point [$block getAccessPoints] {
  set mpin [$point getMPin]
  if {$mpin eq "NULL"} continue
  lassign [$point getPoint] x y
  set access([[$mpin getMaster] getName]/[[$mpin getMTerm] getName]/$x/$y) 1
}

set decoder [odb::dbWireDecoder]
set access_released 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue

  # wire ends and via centres, by layer
  set points {}
  set layer ""
  set x 0
  set y 0
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION
        || $opcode == $odb::dbWireDecoder_SHORT} {
      set layer [[$decoder getLayer] getName]
    } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
      lappend points $layer $x $y
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      set via [$decoder getTechVia]
      set bottom [[$via getBottomLayer] getName]
      set top [[$via getTopLayer] getName]
      lappend points $bottom $x $y $top $x $y
      set layer [expr {$layer eq $bottom ? $top : $bottom}]
    }
  }

  set release 0
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set box_x0 [$box xMin]
    set box_y0 [$box yMin]
    set box_x1 [$box xMax]
    set box_y1 [$box yMax]
    set contacts {}
    foreach {point_layer x y} $points {
      if {$x < $box_x0 || $x > $box_x1 || $y < $box_y0 || $y > $box_y1} continue
      foreach shape [$iterm getGeometries] {
        lassign $shape shape_layer rect
        if {[$shape_layer getName] eq $point_layer && $x >= [$rect xMin] && $x <= [$rect xMax]
            && $y >= [$rect yMin] && $y <= [$rect yMax]} {
          lappend contacts $x $y
          break
        }
      }
    }
    if {$contacts eq {}} continue

    set inst [$iterm getInst]
    lassign [$inst getLocation] origin_x origin_y
    set key [[$inst getMaster] getName]/[[$iterm getMTerm] getName]
    set preferred {}
    foreach point [$iterm getPrefAccessPoints] {
      lassign [$point getPoint] x y
      lappend preferred [expr {$origin_x + $x}] [expr {$origin_y + $y}]
    }

    # an access point off the grid lines is safe, any other contact needs the preferred access
    # point in every span around it
    foreach {x y} $contacts {
      set relative_x [expr {$x - $origin_x}]
      set relative_y [expr {$y - $origin_y}]
      if {[info exists access($key/$relative_x/$relative_y)]
          && ![info exists on_grid_x($x)] && ![info exists on_grid_y($y)]} continue
      foreach span_x [grid_spans $x $grid_x] {
        lassign $span_x x0 x1
        foreach span_y [grid_spans $y $grid_y] {
          lassign $span_y y0 y1
          set found 0
          foreach {access_x access_y} $preferred {
            if {$access_x >= $x0 && $access_x <= $x1 && $access_y >= $y0 && $access_y <= $y1} {
              set found 1
              break
            }
          }
          if {!$found} { set release 1 }
        }
      }
      if {$release} break
    }
    if {$release} {
      utl::info FLW 1010 "eco route: the wires of [$net getName] removed at [$inst getName]/[[$iterm getMTerm] getName]"
      break
    }
  }
  if {$release} {
    odb::dbWire_destroy $wire
    incr access_released
  }
}
utl::info FLW 1011 "eco route: $access_released nets lose their wires at pins off their access points"

set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getGuides]] == 0} continue
  if {[$net getWire] eq "NULL"} { incr unrouted }
}
utl::info FLW 990 "eco route: $unrouted guided nets without wires"

set arguments {}
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments OR_K -or_k 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1

# The router reads every other net's wires and starts from them. Its first pass still visits the
# whole die, so the stage takes about as long as that pass of the first route.
if {$unrouted == 0} {
  utl::info FLW 994 "eco route: the repair changed no net, so every wire is kept"
} else {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_6_eco_route_drc.rpt -verbose 1 {*}$arguments
  if {![design_is_routed]} {
    utl::error FLW 991 "eco route: the design has unrouted nets"
  }
}
filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_route.odb

# Hold cells in front of single endpoints. repair_timing -hold stops on some endpoints that have
# room for delay (RSZ-0064): in run Q5 it left 1,180 ps of hold TNS after global routing, most of
# it at registers with more than 80 ps of setup slack, and 1,050 more iterations changed nothing.
# A hold cell that drives only the endpoint pin mends them. The cells are added and sized for
# all endpoints at once, a step a pass, so that the timer updates once a pass. Sourced by the
# repair after global routing and by the routed repair.

# the kit's hold cells from the shortest delay to the longest; a list of masters from the shortest
# to the longest (a ladder of finer steps) stands in for them where one is given
proc hold_cell_masters {{ladder {}}} {
  if {[llength $ladder] > 0} {
    foreach cell $ladder {
      if {[llength [get_lib_cells -quiet */$cell]] == 0} {
        utl::error FLW 1019 "hold cells: $cell is in no library"
      }
    }
    return $ladder
  }
  set cells {}
  foreach size {1 2 3 4} {
    if {[llength [get_lib_cells -quiet */HB${size}xp67_ASAP7_75t_R]] > 0} {
      lappend cells HB${size}xp67_ASAP7_75t_R
    }
  }
  if {[llength $cells] == 0} {
    utl::error FLW 975 "hold cells: no hold cell HB*xp67_ASAP7_75t_R in the libraries"
  }
  return $cells
}

# endpoints under the margin, leaving out the tiles' own inputs and the output ports, which no
# cell of the block drives alone (get_cells -of_objects stopped on the port pin of scan_out[33],
# under 15 ps on the clock tree database of the mended RTL)
proc hold_ends {margin {through {}}} {
  set arguments [list -path_delay min -slack_max $margin -group_path_count 100000 \
    -endpoint_path_count 1]
  if {[llength $through] > 0} {
    lappend arguments -through $through
  }
  set ends {}
  foreach path [find_timing_paths {*}$arguments] {
    set end [get_property $path endpoint]
    if {[$end is_top_level_port]} continue
    set inst [get_cells -quiet -of_objects $end]
    if {[llength $inst] == 0 || [get_property $inst ref_name] eq "akepa_tile"} continue
    lappend ends $end
  }
  return [lsort -unique $ends]
}

proc pin_slack {pin side} {
  set slack [get_property $pin slack_$side]
  if {![string is double -strict $slack]} {
    return 1e30
  }
  return $slack
}

# For each endpoint under the hold margin whose own setup slack is under the floor, the input pin
# on its worst hold path nearest to it whose setup slack is at the floor or above and whose hold
# slack is under the margin: a hold cell there delays that branch alone. On Q10c the worst hold
# path into west_end.stream.ready_register (-6.0 ps at FF) entered the logic at _77806_/B with
# 621 ps of setup slack, while the register's D pin had -10.3 ps through w_valid. Endpoints
# without such a pin are left out.
proc hold_branch_pins {ends margin setup_floor} {
  set branches {}
  foreach end $ends {
    if {[pin_slack $end min] >= $margin || [pin_slack $end max] >= $setup_floor} continue
    set path [lindex [find_timing_paths -path_delay min -to $end -group_path_count 1] 0]
    if {$path eq ""} continue
    # The points' pins are read first, since a point dies when the timer updates. The first point,
    # the launching register's clock pin or an input port, is left out by its place: the pins'
    # is_clock property stopped the timer with a segmentation fault once the electrical repair had
    # split nets (Q10e), on the port w_data[121].
    set points [lmap point [get_property $path points] { get_property $point pin }]
    set pins {}
    foreach pin [lrange $points 1 end] {
      if {[get_property $pin direction] eq "input" && [llength [get_cells -quiet -of_objects $pin]] > 0} {
        set pins [linsert $pins 0 $pin]
      }
    }
    foreach pin [lrange $pins 1 end] {
      if {[pin_slack $pin max] >= $setup_floor && [pin_slack $pin min] < $margin} {
        lappend branches $pin
        break
      }
    }
  }
  return [lsort -unique $branches]
}

# Each pass gives every endpoint still under the margin one step more delay: its last hold cell
# one size longer, or a new shortest cell once the last is the longest, up to three cells. A step
# that takes setup under the floor is taken back and ends that endpoint. insert_buffer is given the
# cell's and the net's names, since without them it stopped with a segmentation fault. Returns the
# number of cells added. ladder, where given, is the list of masters from the shortest delay to the
# longest.
proc hold_in_front {ends margin setup_floor prefix {ladder {}}} {
  set cells [hold_cell_masters $ladder]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set chains [dict create]
  set active {}
  foreach end $ends {
    if {[pin_slack $end min] < $margin && [pin_slack $end max] >= $setup_floor} {
      lappend active $end
      dict set chains $end {}
    }
  }
  set added 0
  while {[llength $active] > 0} {
    set steps {}
    foreach end $active {
      set chain [dict get $chains $end]
      set last [lindex $chain end]
      set size [expr {$last eq "" ? -1 : [lsearch -exact $cells [get_property $last ref_name]]}]
      if {$last ne "" && $size < [llength $cells] - 1} {
        replace_cell $last [lindex [get_lib_cells */[lindex $cells [expr {$size + 1}]]] 0]
        lappend steps [list $end resize $last [lindex $cells $size]]
      } elseif {[llength $chain] < 3} {
        lassign [[sta::sta_to_db_pin $end] getAvgXY] ok x y
        incr ::hold_cell_count
        set name ${prefix}_$::hold_cell_count
        insert_buffer -net [get_nets -of_objects $end] -buffer_cell [lindex $cells 0] \
          -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
          -buffer_name $name -net_name ${name}_net -load_pins [list $end]
        # the new cell is the driver of the endpoint's net, whatever name it was given
        set driver [[[sta::sta_to_db_pin $end] getNet] getFirstOutput]
        if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne [lindex $cells 0]} {
          utl::error FLW 976 "hold cells: no hold cell found in front of [get_full_name $end]"
        }
        set buffer [get_cells [[$driver getInst] getName]]
        dict set chains $end [concat $chain [list $buffer]]
        lappend steps [list $end insert $buffer ""]
        incr added
      }
    }
    set active {}
    foreach step $steps {
      lassign $step end kind buffer previous
      if {[pin_slack $end max] < $setup_floor} {
        if {$kind eq "resize"} {
          replace_cell $buffer [lindex [get_lib_cells */$previous] 0]
        } else {
          # remove_buffers with an empty list would strip every buffer of the design
          if {[llength $buffer] != 1} {
            utl::error FLW 977 "hold cells: no single hold cell to take back at [get_full_name $end]"
          }
          remove_buffers $buffer
          incr added -1
        }
      } elseif {[pin_slack $end min] < $margin} {
        lappend active $end
      }
    }
  }
  return $added
}
set ::hold_cell_count 0

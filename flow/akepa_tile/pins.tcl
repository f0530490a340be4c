set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]

source [file join [file dirname [info script]] .. pin_tracks.tcl]

# bus pins
# Bits alternate between M4 and M6, and each layer spreads its bits evenly over the edge.
# Bit k of an input and bit k of its output share the layer and the track.
set layer_bits [dict create M4 {} M6 {}]
set index 0
foreach {bus bus_width} {op 396 dr 162} {
  for {set k 0} {$k < $bus_width} {incr k} {
    dict lappend layer_bits [expr {$index % 2 ? "M6" : "M4"}] [list $bus $k]
    incr index
  }
}
foreach layer {M4 M6} pin_width {0.024 0.032} {
  set bits [dict get $layer_bits $layer]
  set tracks [free_tracks $layer y 1.0 [expr {$height - 1.0}] 2]
  set stride [expr {double([llength $tracks]) / [llength $bits]}]
  if {$stride < 1.0} {
    utl::error FLW 901 "[llength $bits] pins do not fit the [llength $tracks] free $layer tracks"
  }
  puts "pin density: [llength $bits] pins on $layer per edge, [llength $tracks] free tracks at\
    twice the pitch, one pin every [format %.2f [expr {2 * $stride}]] tracks"
  set slot 0
  foreach bit $bits {
    lassign $bit bus k
    set y [lindex $tracks [expr {int($slot * $stride)}]]
    place_pin -pin_name "${bus}_in\[$k\]" -layer $layer -location [list 0.1 $y] \
      -pin_size [list 0.2 $pin_width]
    place_pin -pin_name "${bus}_out\[$k\]" -layer $layer -location [list [expr {$width - 0.1}] $y] \
      -pin_size [list 0.2 $pin_width]
    incr slot
  }
}

# south pins on M5
# clk takes the free track nearest the middle; each scan pair sits under its own quarter,
# where its chain is stitched.
set tracks [free_tracks M5 x 1.0 [expr {$width - 1.0}] 2]
proc nearest {tracks x} {
  set best [lindex $tracks 0]
  foreach track $tracks {
    if {abs($track - $x) < abs($best - $x)} { set best $track }
  }
  return $best
}
set middle [expr {$width / 2}]
set quarter [expr {$width / 4}]
set south [list clk $middle rst [expr {$middle - 2}] scan_en [expr {$middle + 2}] \
  test_mode [expr {$middle + 4}]]
for {set chain 0} {$chain < 4} {incr chain} {
  set center [expr {($chain + 0.5) * $quarter}]
  lappend south "scan_in\[$chain\]" [expr {$center - 1}] "scan_out\[$chain\]" [expr {$center + 1}]
}
foreach {name x} $south {
  place_pin -pin_name $name -layer M5 -location [list [nearest $tracks $x] 0.1] -pin_size {0.024 0.2}
}

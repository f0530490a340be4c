set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# clock gates
# The tree builder moves each clock gate to its registers, away from the enable logic that the
# placer had set it beside, and leaves the enable net unbuffered (1.18 ns of slew, -1.0 ns of
# slack). The gates are therefore moved to the middle of their registers here, ahead of the
# repair below.
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [[$iterm getInst] getLocation] sink_x sink_y
    lappend xs $sink_x
    lappend ys $sink_y
  }
  if {![llength $xs]} continue
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set middle [expr {[llength $xs] / 2}]
  $inst setLocation [lindex $xs $middle] [lindex $ys $middle]
  incr gates
}
utl::info FLW 962 "clock gates: $gates moved to the median of their registers"

# Synthesis maps every gate to ICGx1, whose branch below takes about 130 ps more than a free
# leaf, so the gate is clocked that much before the registers that drive its enable. A stronger
# gate on each wide branch shortens that lead (P8 after global route: -113.5 ps on an enable).
if {[info exists ::env(CLOCK_GATE_MASTER)]} {
  set master [[ord::get_db] findMaster $::env(CLOCK_GATE_MASTER)]
  set sized 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ICGx1_ASAP7_75t_R"} continue
    if {[[[$inst findITerm GCLK] getNet] getITermCount] <= $::env(CLOCK_GATE_MIN_LOADS)} continue
    $inst swapMaster $master
    incr sized
  }
  utl::info FLW 967 "clock gates: $sized with more than $::env(CLOCK_GATE_MIN_LOADS) registers now $::env(CLOCK_GATE_MASTER)"
}

detailed_placement
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement

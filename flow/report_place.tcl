source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(FUNC_SDC)
estimate_parasitics -placement

set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/3_place_summary.txt w]

# cells and Vt share, taps and fill aside
set cells 0
set area 0.0
set flavours [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match TAPCELL* [$master getName]]} continue
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
    dict incr flavours $vt
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1e6}]
puts $report [format "cells %d, cell area %.1f um2, core %.1f um2, utilization %.1f%%" \
  $cells $area $core_area [expr {100 * $area / $core_area}]]
dict for {vt count} $flavours {
  puts $report [format "%-3s %6d cells %5.1f%%" $vt $count [expr {100.0 * $count / $cells}]]
}

# setup at the slow corner, with derates and uncertainty from the constraints
puts $report [format "slow corner: WNS %.1f ps, TNS %.1f ps" \
  [sta::worst_slack -max -scene slow] [sta::total_negative_slack -max -scene slow]]
close $report

report_checks -scenes slow -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance input_pin fanout} -digits 1 > $::env(REPORTS_DIR)/3_place_worst.txt

# accumulate, saturate and preload-select loop of the lanes
# the top holds the lanes only inside its tile macros, so it has no loop of its own
set accumulators [get_cells -quiet -hierarchical *mac.accumulator*]
if {[llength $accumulators] > 0} {
  report_checks -scenes slow -path_delay max -from $accumulators -to $accumulators \
    -fields {input_pin fanout} -digits 1 > $::env(REPORTS_DIR)/3_place_loop.txt
}

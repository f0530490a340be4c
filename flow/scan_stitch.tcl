source [file join [file dirname [info script]] scan_util.tcl]

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# The clock port behind a register clock pin, through clock gates, buffers and inverters.
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

# The net on a pin, created when nothing was connected yet.
proc pin_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

# scan flops by domain
set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  dict lappend domains [clock_root [$inst findITerm CLK]] [list $inst $x $y]
}

# chains
# A domain is cut into equal slices from west to east, one a chain. Each slice is walked in
# bands of eight rows from the south edge, alternating direction, so neighbours stay close.
set band [expr {8 * 0.27 * $dbu}]
foreach {clock first count} $::env(SCAN_CHAINS) {
  if {![dict exists $domains $clock]} {
    utl::error FLW 920 "scan: no scan flops on clock $clock"
  }
  set flops [lsort -integer -index 1 [dict get $domains $clock]]
  set length [expr {int(ceil([llength $flops] / double($count)))}]
  for {set chain 0} {$chain < $count} {incr chain} {
    set slice [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
    set ordered {}
    foreach flop $slice {
      lassign $flop inst x y
      set row [expr {int($y / $band)}]
      lappend ordered [list $inst $row [expr {$row % 2 ? -$x : $x}]]
    }
    set ordered [lsort -integer -index 1 [lsort -integer -index 2 $ordered]]

    set port [expr {$first + $chain}]
    set previous [port_net "scan_in\[$port\]"]
    foreach flop $ordered {
      set inst [lindex $flop 0]
      [$inst findITerm SI] connect $previous
      set previous [pin_net [$inst findITerm QN]]
    }
    set output [$block findBTerm "scan_out\[$port\]"]
    set old [$output getNet]
    $output connect $previous
    drop_unloaded_tie $old
    utl::info FLW 921 "scan: chain $port on $clock holds [llength $ordered] flops"
  }
}

set unstitched 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    incr unstitched
  }
}
if {$unstitched} {
  utl::error FLW 922 "scan: $unstitched scan flops are on no chain"
}

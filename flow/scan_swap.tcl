set block [ord::get_db_block]
set db [ord::get_db]

source [file join [file dirname [info script]] scan_util.tcl]

set scan_enable [port_net scan_en]
set test_mode [port_net test_mode]
set excluded [expr {[info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : {}}]

# left-out flops
# SCAN_EXCLUDE names the first stages of the synchronizers. Synthesis names a second stage after
# the net that it drives, so it is found as the flop that a first stage feeds, directly or
# through one inverter or buffer.
set left_out [dict create]
foreach inst [$block getInsts] {
  foreach pattern $excluded {
    if {[string match $pattern [$inst getName]]} { dict set left_out [$inst getName] 1 }
  }
}
foreach name [dict keys $left_out] {
  set nets [list [[[$block findInst $name] findITerm QN] getNet]]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[string match DFFHQN* $master] && [[$iterm getMTerm] getName] eq "D"} {
        dict set left_out [$load getName] 1
      } elseif {$i == 0 && [regexp {^(INV|BUF)} $master] && ![$iterm isOutputSignal]} {
        lappend nets [[$load findITerm Y] getNet]
      }
    }
  }
}

# scan flops
# SDFH has more pins than DFFHQN, so odb cannot swap the master in place: the new flop takes
# the old one's name and nets. Both hold the inverse of D on QN, so no logic changes.
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> drive vt]} continue
  if {[dict exists $left_out $name]} continue
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  $inst rename "${name}_unscanned"
  set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  incr swapped
}

# clock gate test enables
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set enable [$inst findITerm SE]
  set old [$enable getNet]
  if {$old ne $test_mode} {
    $enable disconnect
    $enable connect $test_mode
    drop_unloaded_tie $old
  }
  incr gates
}

utl::info FLW 911 "scan: $swapped flops swapped to SDFH, [dict size $left_out] left out, $gates clock gates on test_mode"

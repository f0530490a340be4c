# The net of a port, created where synthesis left the port unconnected.
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 910 "scan: port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $name]
    }
    $bterm connect $net
  }
  return $net
}

# A tie cell whose output no longer drives anything is removed with its net.
proc drop_unloaded_tie {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} return
  set loads {}
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend ties [$iterm getInst]
    } else {
      lappend loads $iterm
    }
  }
  set tie [lindex $ties 0]
  if {[llength $loads] == 0 && [llength $ties] == 1 && [string match TIE* [[$tie getMaster] getName]]} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}

# True where a pin would lie on a supply strap of this layer or within 0.1 um of one.
# Straps repeat from the core edge as a VDD and VSS pair.
proc on_strap {layer position core_edge} {
  if {![info exists ::env(PDN_${layer}_STRAPS)]} {
    return 0
  }
  lassign $::env(PDN_${layer}_STRAPS) width spacing pitch offset
  set phase [expr {fmod($position - $core_edge, $pitch)}]
  return [expr {$phase > $offset - 0.1 && $phase < $offset + 2 * $width + $spacing + 0.1}]
}

# Every step-th track of a layer between two limits, clear of the straps, in um.
proc free_tracks {layer axis low high step} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_edge [expr {($axis eq "y" ? [$core yMin] : [$core xMin]) / double($dbu)}]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set tracks [expr {$axis eq "y" ? [$grid getGridY] : [$grid getGridX]}]
  set found {}
  set index 0
  foreach track $tracks {
    set position [expr {$track / double($dbu)}]
    if {$position < $low || $position > $high} continue
    if {[incr index] % $step} continue
    if {[on_strap $layer $position $core_edge]} continue
    lappend found $position
  }
  return $found
}

# The count free tracks nearest a centre, in order.
proc tracks_around {layer axis centre count step} {
  set all [free_tracks $layer $axis -1e9 1e9 $step]
  set ranked {}
  foreach position $all {
    lappend ranked [list [expr {abs($position - $centre)}] $position]
  }
  set chosen {}
  foreach pair [lrange [lsort -real -index 0 $ranked] 0 [expr {$count - 1}]] {
    lappend chosen [lindex $pair 1]
  }
  return [lsort -real $chosen]
}

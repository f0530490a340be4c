# M6 carries the long horizontal runs of the bands beside the tile row, clock trunks included,
# since the tiles block M1 to M6. With the platform's 25% reserve on every layer, global routing
# overflowed there by 190 in 14 cells of the north band beside the east SRAMs (P10).
set_global_routing_layer_adjustment M6 0.15

# clock nets without the tree's non-default rule
# With the rule (double spacing) on the tree's nets, the incremental route inside the repair
# stopped with GRT-0183, heap underflow during 3D maze routing (P11).
set rules 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr rules
  }
}
utl::info FLW 973 "global route: non-default rule taken off $rules nets"

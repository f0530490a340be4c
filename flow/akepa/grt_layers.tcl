# M6 carries the long horizontal runs of the bands beside the tile row, clock trunks included,
# since the tiles block M1 to M6. With the platform's 25% reserve on every layer, global routing
# overflowed there by 190 in 14 cells of the north band beside the east SRAMs (P10).
set_global_routing_layer_adjustment M6 0.15


# M6 carries the long horizontal runs of the bands beside the tile row, clock trunks included,
# since the tiles block M1 to M6. With the platform's 25% reserve on every layer, global routing
# overflowed there by 190 in 14 cells of the north band beside the east SRAMs (P10).
# With the long wires split ahead of the route (P12: 6,985 buffers), 15% left M6 over by 98 in
# four cells of the east end's drain logic (x 881-905 um, y 162-169 um), one or two tracks each;
# 10% gives it the tracks.
set_global_routing_layer_adjustment M6 0.10

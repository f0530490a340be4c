# Routed repair (flow/akepa/eco_repair.tcl, flow/eco_droute.tcl) and the timing ECO on the routed
# database, with 5 ps kept against sign-off's own extraction for setup.
export ECO_SETUP_MARGIN = 5
# Hold: the flow's extraction read P15's worst hold as sign-off did (-38.8 ps at SS); 5 ps
# covers the hold cells' own wires, which the repair reads as none.
export ECO_HOLD_MARGIN = 5
# The routed repair's clock steps are left out. They read the buffers that they add on routed
# clock nets without wire: on Q10 the repair read +1.5 ps of setup with them, and its route read
# -94.4 ps, the branches having moved by up to 133 ps; without them (Q10c) the repair's -26.7 ps
# read -24.8 ps after its route. A clock-pin slew limit of 1000 ps and no skew buffers turn
# them off; the timing ECO moves branches by threshold swaps instead (ECO_CLOCK_SWAPS).
export ECO_CLOCK_SLEW = 1000
export ECO_CLOCK_BUFFER = BUFx4f_ASAP7_75t_L
# Flat timing read tile7 to the east end 25.5 ps worse at hold than the top did with the
# tiles' views (P15, and 25.4 ps in P15e); top registers fed from a tile are held to this margin.
export ECO_TILE_HOLD_MARGIN = 35
# nets across the tile row whose loads see more slew than this at the slow corner get a buffer
# at the far mouth of their channel (the limit is 320 ps)
export ECO_CROSSING_SLEW = 250
export ECO_CROSSING_BUFFER = BUFx6f_ASAP7_75t_L
# a clock gate whose registers miss setup while their outputs have slack is clocked later by up
# to this many buffers
export ECO_SKEW_BUFFER = BUFx4_ASAP7_75t_L
export ECO_SKEW_BUFFERS = 0
# the kit's max_transition (ps), which sign-off holds every pin to
export ECO_SLEW_LIMIT = 320
# The electrical repair after the repair's route (flow/akepa/eco_electrical.tcl) repairs pins over
# this slew at either corner of the flow's extraction, sizing a driver to clear it by a tenth or
# splitting its net, and the timing ECO's swaps may not take a pin over it. On Q10d sign-off read
# up to 11 ps more at FF than the flow's extraction (323.7 ps against 312.7 at _55825_/A).
export ECO_SLEW_TARGET = 308
# A net is split where it has this many loads or more (flow/akepa/split_nets.tcl), and for setup
# where the worst path reaches a pin over more than this many ps of its wire; a driver that is no
# buffer gets this buffer.
export ECO_SPLIT_FANOUT = 16
export ECO_SPLIT_WIRE = 40
export ECO_SPLIT_BUFFER = BUFx6f_ASAP7_75t_L
# The electrical repair gives endpoints still under this hold slack a hold cell. Sign-off's hold
# matched the flow's extraction to 0.1 ps on Q6, but read the west data inputs up to 1.7 ps worse at
# FF on Q10d, where it chose the port budgets' reference pin at that corner alone.
export ECO_LAST_HOLD_MARGIN = 4
# It climbs this ladder of cells, from the shortest delay to the longest (by the kit's tables, 20 ps
# of input slew into 1.5 fF: 13.2 to 37.2 ps at FF, 21.3 to 66.4 ps at SS). On Q10f sign-off left
# 39 west data inputs under zero at FF; their registers' window between setup at SS and hold at FF
# is narrow, and the shortest kit hold cell, HB1xp67 RVT (21.4 ps at FF, 40.3 ps at SS), costs 1.9
# ps of SS delay for each ps of FF delay, where these SLVT cells cost 1.6 to 1.8 and come in steps of
# 2 to 8 ps.
export ECO_LAST_HOLD_CELLS = BUFx2_ASAP7_75t_SL HB1xp67_ASAP7_75t_SL HB2xp67_ASAP7_75t_SL \
  HB3xp67_ASAP7_75t_SL HB4xp67_ASAP7_75t_SL
# the timing ECO's swaps keep hold at this slack (or where it already was) and its hold pass stops here
export ECO_SWAP_HOLD_MARGIN = 2
# and its setup and hold passes pass over an endpoint that no swap mends, going on with the others
export ECO_PASS_OVER = 1
# each of its setup and hold passes stops after this many minutes
export ECO_MINUTES = 20
# The timing ECO swaps the flavor of clock buffers on the worst path's launch and capture clock
# paths too (flow/eco_timing.tcl). Clock pins are judged at the typical corner against 60 ps; a
# clock swap may not take the swapped cell's loads over this at the slow corner, whose clock-pin
# slews ran 6 to 10% above the typical corner's in P15's sign-off.
export ECO_CLOCK_SWAPS = 1
export ECO_CLOCK_SWAP_SLEW = 58
# nor widen the clock arrival gap between neighbouring tiles past 8 ps (the clock report holds
# them to 10 ps at each corner; the ECO reads the latest and earliest arrival over both corners)
export ECO_CLOCK_ALIGNED_MASTER = akepa_tile
export ECO_CLOCK_ALIGNED_SKEW = 8
# Pins whose nets each of the repair's detailed routes takes from their guides (flow/eco_droute.tcl).
# The router stopped on this pin with DRT-1231 in the third pass of both routes that kept its wires
# (Q6's repair route and Q7's electrical route), and went through whenever its net was routed anew.
export ECO_ROUTE_RELEASE_PINS = east_end.east.queue\[1\]\[50\]$$_DFF_P_/SE

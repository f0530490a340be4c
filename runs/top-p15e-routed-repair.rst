Top: the routed repair (P15e)
=============================

P15's sign-off left setup at -43.8 ps (139 endpoints), hold at -38.8 ps at SS and -21.3 ps at FF,
15 clock pins over the 60 ps clock slew limit at TT and 201 pins over the 320 ps slew limit at SS
(``top-p15-clock-gates.rst``). P15e is P15's routed database (after its threshold swaps) through a
new routed repair stage, ``flow/akepa/eco_repair.tcl`` and ``flow/eco_droute.tcl``, then the
threshold swaps, finish, GDS and the whole sign-off again.

What P15's misses were
----------------------

Read from P15's sign-off reports and from its routed database:

- Setup: 103 of the 139 misses run from ``checkpoint_buffer.beat_data`` (free registers at
  x = 280 um) to ``checkpoint_buffer.checkpoint_data`` (behind gates ``_79481_`` to ``_79484_`` at
  x = 865 um). The worst is launched at 774 ps and captured at 614 ps: 160 ps of clock skew
  against it, on a 585 um path of 17 buffers. 27 more run from ``east_end.exponent_slot`` to
  ``east_end.pair_exponents``.
- Hold at SS and TT: 54 of the 55 misses at SS are SRAM reads, ``state0_even.macro/rd_out`` into
  ``east_end.buffer_read_data``; the flow's extraction read the same worst slack as sign-off
  (-38.8 ps). The threshold swaps found no cell to slow on these paths, which have no cell
  between the SRAM pin and the register.
- Clock-pin slew: 29 clock pins over 58 ps at SS with sign-off's extraction (15 over 60 ps at
  TT), among them all ten SRAM clock pins (60 to 94 ps at SS) and one register at the end of a
  112 um branch (107.5 ps at SS).
- Slew: 197 of the 201 pins over 320 ps at SS are on nets between the north and south bands,
  112 of them at x = 800 to 900 um. The tiles block every routing layer, so such a net crosses
  the tile row in a 5.18 um channel, on M3 for the most part, and runs along the bands to reach
  it: 240 to 270 um of wire, 100 to 130 um of it on M2, for a crossing of 70 to 75 um
  (``wire35023``'s net: 267.4 um, M2 127.0, M3 98.9, M4 31.6, M5 9.9).
- Flat timing (``scripts/flat_timing.tcl``) read hold at FF from tile7's ``dr_out[55]`` into
  ``drain_east[55]`` at -10.5 ps; the top, which reads the tile's views, read +15.0 ps on the same
  path at FF.

The repair stage
----------------

Against the flow's own extraction of the routed top, in this order:

1. Clock pins over ``ECO_CLOCK_SLEW`` (58 ps at the slow corner): the driver of their net is sized
   up within its family (BUFx*f, ICGx*), and a pin still over gets a BUFx4f of its own beside it.
2. Nets across the tile row whose far loads see more than ``ECO_CROSSING_SLEW`` (250 ps at the slow
   corner): the channel is read from the net's global-route guides (the guide that spans the tile
   row), and a BUFx6f at the channel's far mouth drives the loads beyond it.
3. Top registers fed from a tile output with hold under ``ECO_TILE_HOLD_MARGIN`` (30 ps, which
   covers the 25.5 ps that the views read better than flat timing): a hold cell in front of the
   input, the largest of HB1 to HB4 that keeps setup at 5 ps.
4. Clock gates whose registers miss setup while their outputs have slack: BUFx4 stages after the
   gate, one at a time, while setup at the registers improves and the outputs' setup and the
   inputs' hold stay above their margins.
5. ``repair_design``, ``repair_timing -setup`` and ``repair_timing -hold`` with the kit's hold cells.
6. The new and resized cells are legalised with every other cell locked, and the nets they
   touch are routed again globally (incremental, resistance-aware).

The cells and nets that the stage adds have no extracted wires; the timer reads them without wire.

===================================================== ================ ================
P15's routed database, flow's extraction              before           after the steps
===================================================== ================ ================
setup, worst                                          -43.8 ps         +7.7 ps
hold, worst (slow / fast corner)                      -38.8 / -28.9 ps +8.1 / +5.0 ps
clock pins over 58 ps at the slow corner              29               0
clock drivers sized up, clock pins given a buffer     --               16, 19
nets across the tile row given a buffer               --               62
hold cells in front of tile-fed top registers         --               15 (15 endpoints)
gated branches clocked later                          --               4 (_79481_ to _79484_), 3 BUFx4 each
repair_design: slew violations found, buffers, sized  --               126, 21, 11
repair_timing -setup: endpoints, resized, cloned      --               39, 39 (34 flavor), 2
repair_timing -hold: endpoints, hold buffers          --               426, 81
new or resized cells, nets touched                    --               617, 1,163
===================================================== ================ ================

The detailed route
------------------

The stage was first written to route only the touched nets: every other net kept its wires and
lost its guides. The detailed router counted 290,269 violations a tenth of the way into its first
pass, with 1,163 nets guided, where P15's own first pass had counted 3,582; an earlier try in which
every net kept both its guides and its wires had counted 290,383. The router does not take up the
routed database where it left it, so the count comes from the wires it read, not from the nets it
routed. Both tries were stopped. The stage now removes every signal net's wires and keeps the
guides, the first route's but for the touched nets, and ``flow/eco_droute.tcl`` routes the whole top
again from them: a detailed route as long as the first (P15: 1 h 55 min at 8 threads).

After the new detailed route the flow's extraction read setup at -118.3 ps and hold at -35.3 ps;
the threshold swaps (``flow/eco_timing.tcl``) took setup to +5.3 ps with 35 swaps and hold to
-23.8 ps with 3. P15's own detailed route had done the same to its global route's -4.0 ps
(-127.3 ps before its swaps): the new route is not the one that the repair read.

Sign-off
--------

P15e through finish, GDS and ``signoff run signoff/akepa.toml --record`` (sign-off's extraction,
kit's deck): 26 checks pass, three are open.

============================================ ============================== ==============================
figure                                       P15                            P15e
============================================ ============================== ==============================
setup, SS                                    -43.8 ps (139 endpoints)       +5.3 ps (met)
setup, TT and FF                             met                            met
hold, SS                                     -38.8 ps (55 endpoints)        +6.7 ps (met)
hold, TT                                     -9.7 ps (92)                   +7.0 ps (met)
hold, FF                                     -21.3 ps (217, TNS -1.93 ns)   -19.8 ps (14, TNS -0.137 ns)
clock-pin slew at TT, pins over 60 ps        15 (worst 99.6 ps)             3 (worst 99.3 ps)
port skew, clk, SS                           25.0 ps                        22.4 ps (limit 44.6 ps)
slew over 320 ps, pins at SS / TT / FF       201 / 112 / 100                144 / 100 / 85
capacitance over the limit                   none                           3 pins
IR drop, VDD / VSS                           0.67% / 0.99%                  0.76% / 0.99%
DRC (kit's deck), LVS, routing, grid         pass                           pass
cells (no taps or fill), cell area           72,952, 12,275 um2             73,506, 12,335 um2
============================================ ============================== ==============================

What is left, read from the sign-off reports and the routed database:

- Hold at FF: ``east_end.drain.stage1_block[2]`` from ``descriptor_read_pointer[0]`` (-19.8 ps). Its
  clock pin now has a buffer of its own from the repair (``eco_clock_238744``), which clocks it
  later. The other 13 are ``west_end.stream.next_weight`` registers from ``inverted_table``, -1.6
  to -12.3 ps; their clock net (``clknet_leaf_198_clk_regs``) was not changed by the repair.
- Clock-pin slew: ``west_end.sequencer.undrained_exponent[6]`` to ``[8]`` at 98.8 to 99.3 ps at TT.
  Their clock net runs from ``clkbuf_1_1__f__44106_`` at (514, 93) um in the south band to the
  sinks at y = 163 um, across the tile row. The repair gave the other six sinks of that net
  buffers of their own and then read these three under the limit.
- Slew: 144 pins at SS, 112 of them the same pins as in P15. Four are inputs of the repair's
  channel-mouth buffers, whose first leg is still long.
- Capacitance: three output pins of buffers that ``repair_design`` added (``load_slew38851/Y``,
  38.1 fF against 23.04 fF; ``wire38865/Y``, ``wire38864/Y``).

The three misses that the repair itself made (the hold at ``stage1_block[2]``, the three clock
pins and the capacitance) share one cause. The repair's timer reads the extracted wires only of
nets whose pins it has not changed; a net that it cuts or extends is read without wire
(``EST-0027``, no estimated parasitics, using wire load models, of which the kit has none). The
next repair round estimates those nets from the global route (``estimate_parasitics
-global_routing`` ahead of the extracted parasitics, so that only the changed nets fall back to the
estimate), and judges each clock net once, with every change to it in view.

The full detailed route costs as much as the first one (2 h 2 min here, with loading and fill)
and moves every net, so a margin of 5 ps does not carry across it: hold at FF read +5.0 ps in the
repair and -19.8 ps at sign-off.

P15f: a repair that routes only the changed nets
-------------------------------------------------

P15f took P15e's routed database through the repair again, with the extraction written by a
session of its own and read as SPEF, every untouched net keeping its wires and losing its guides,
and ``flow/eco_droute.tcl`` routing the 1,032 changed nets (11,048 guides). The repair read setup
+5.3 ps and hold -23.8 ps at the start (the flow's extraction of P15e, as its threshold-swap stage
had read), found 13 clock pins over 58 ps, gave 45 top registers fed from a tile a hold cell
(margin 35 ps), 14 nets across the tile row a buffer, and ended at setup +5.3 ps and hold +5.0 ps.
The detailed router again counted 290,616 violations a tenth of the way into its first pass, and
was stopped. Estimates from the global route under the extraction, tried first so that changed
nets would not be read without wire, stopped the first change with EST-0104 (inconsistent
parasitics state).

Runs of the router alone on the top, each stopped a fifth of the way into its first pass:

=============================================================== ============ ============
database (guides cleared on every net but one, whose wire is     10%          20%
removed)
=============================================================== ============ ============
P15e's routed database                                          31           317
the same after ``global_route -start_incremental`` and
``-end_incremental``, written and read back                     31           317
the same without the global route, written and read back        31           317
P15f's repaired database (1,003 changed nets without wires)     31           n/m
P15f's repaired database, the 1,032 changed nets guided         290,616      594,397
=============================================================== ============ ============

The routed database itself reads back clean, with or without the incremental global route and a
write between; what raises the count is routing the changed nets among the others' wires. On the
tile the router read its own routing back with 360 markers after its first pass (metal spacing on
M1 and M2; at the end, 261 of 351 involved clock nets and 241 a supply rail). The repair stage
therefore keeps the full detailed route. The repository's stage is the one that made P15e, with
two changes from what P15e taught: the clock step judges all sinks of a net before its first
buffer, and the margin for tile-fed registers is 35 ps. Neither has been through a detailed route
or sign-off yet.

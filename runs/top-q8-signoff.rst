Top at the revised outline: the wire-limited net on M7 (Q8)
===========================================================

Q7 (``top-q6-signoff-eco.rst``) met setup, hold, slew and capacitance, but failed routing and drc
on net20383, the one net that the electrical repair had routed at twice the minimum width. Q8 is
Q6's final database through the sign-off ECO once more, with the committed flow of commit c1bf2cb.

Cause and fix
-------------

net20383 runs from ``wire20384`` (a ``BUFx6f`` at 269.8, 159.3 um, north of tile2) to
``wire30745/A`` (at 268.5, 49.1 um, south of tile2). Q6's route took it west to the channel between
tile1 and tile2 and down 104 um of M3 there (x = 236.6 to 237.1 um). Its load read 345 ps of slew
with any driver size up to ``BUFx24``, so the wire sets the slew, not the driver. A wider wire is
barred on this kit: every routing layer carries the RECTONLY rule and bars a width that is an even
multiple of its minimum (Q7's 6 router and 10 drc markers).

The upper layers have far less resistance per micron: in the platform's layer RC, M3 has 36.3 ohm,
M5 19.3 ohm and M7 12.5 ohm per um. The tile's abstract blocks every layer up to M6 over the tile
and leaves M7 open between its supply straps (10.8 um apart per net). tile2's straps nearest the
net lie at x = 266.7 to 267.3 um (VDD) and 276.4 to 277.0 um (VSS), so a vertical M7 wire straight
over the tile at x = 268.5 um has room.

``flow/akepa/eco_electrical.tcl`` now guides every net that no driver size clears over the two
highest routing layers (``eco_guide_upper`` in ``flow/akepa/eco_nets.tcl``): a stack of guides
from each pin's own layer to M7, a trunk on M6 along the driver's gcell row, and an M7 drop from
that row to each load. The net loses its wires, and the detailed router takes it from those
guides. A net with a port or without a single driver keeps its wires and is reported.

Run
---

Q6's final database was copied into variant ``q8`` and taken through the stages of ``make eco-top``
from the electrical repair on (extraction, electrical repair, detailed route, threshold swaps),
then finished and streamed. The electrical repair made the same choices as in Q7::

    eco electrical: 45 pins over their slew or capacitance limit
    eco electrical: wire20384 BUFx6f_ASAP7_75t_L to BUFx6f_ASAP7_75t_L, still over
    eco electrical: 11 drivers sized up; 1 pins still over: wire30745/A
    eco electrical: 3 hold cells in front of 3 endpoints under 1 ps
    eco electrical: 14 new or resized cells (11 of them placed anew), 0 removed; 31 nets touched, 0 others given new guides
    eco electrical: 1 nets guided again on M7 and the layer below: {net20383 (2 pins)}

The detailed route, at 14 threads as Q7's, counted 1,606, 900 and 856 violations after its first
three passes, then 2, 1, 1 and 0, and ended after 7 passes in 50 min (Q7's, with the widened net,
ran all 64 passes in 2 h 30 min and left 6). net20383 came out as 109.8 um of M7, 1.1 um of M6,
0.7 um on M3 to M5 and 12 vias (read from the routed database). The swaps that followed found
setup at -7.4 ps and took it to +5.4 ps with 3 swaps; hold read +1.1 ps and was left.

Sign-off of Q8
--------------

Q8 was copied into ``base`` (pin order unchanged) and signed with ``signoff run signoff/akepa.toml
--record`` at commit c1bf2cb::

    FAIL  routing      6 of 7 items passed, 1055 s
            fail pending/*: nothing fails under the pending row akepa:routing: remove the row
    FAIL  drc          3 of 4 items passed, 1700 s
            fail pending/*: nothing fails under the pending row akepa:drc: remove the row
    SIGNOFF FAIL akepa (not signed off): 28 passed; failed: routing, drc; not applicable: frozen, antenna, faults, record

Both failed only on their pending rows, under which nothing failed any more, so the rows were
removed (commit 202a887).

========================= ============================ ============================
check                     Q8                           Q7
========================= ============================ ============================
setup (SS)                +4.5 ps                      +3.6 ps
hold (FF / SS / TT)       +0.36 / +5.3 / +7.3 ps       +0.4 / +4.3 / +7.8 ps
slew and capacitance      met, worst 315.9 ps          met
router markers            0                            6, on net20383
drc                       met                          10 markers, on net20383
lvs, IR drop, clocks      met, 1.07%, met              met, 1.07%, met
wire length               1,186,860 um                 1,186,960 um
========================= ============================ ============================

The worst setup path is still ``e_ready`` into ``east_end.east.inverted_data[57]``; the worst hold
path at FF is ``west_end.stream.scale[2].clamped_weight[3]`` into
``west_end.stream.scale[2].multiplier.significand_product[12]``, a direct register-to-register
path, with 0.36 ps to spare.

The release run at commit 202a887 then gave SIGNOFF PASS under sign-off's release bars
(``release-runs.rst``), and a second ``--record`` run at commit 5bf903d gave the same figures::

    PASS  drc          3 of 3 items passed, 2136 s
    SIGNOFF PASS akepa: 30 passed; not applicable: frozen, antenna, faults, record

Project checks on Q8
--------------------

Run on Q8's final database, with the SPEF of sign-off's run at commit c1bf2cb where they time:

- flat timing passes: loop setup +96.9 ps at SS and loop hold +46.8 ps at FF in all eight
  instances, tile7 into the top +5.3 ps at FF (``doc/loop_slack.rst``);
- scan shift through all 41 chains (51,595 scan flops), the four-state check, operand latency
  (2 cycles in every tile) and the SLVT share (7.5% of 73,732 cells, tile 13.1%) pass, and the
  pin order equals the committed file;
- operand latency in the routed top's netlist with the routed tile's (``make operand-latency-top``)::

      tile  latency (cycles)  operands seen  data mismatches
         0  2                           128                0
         1  2                           128                0
         2  2                           128                0
         3  2                           128                0
         4  2                           128                0
         5  2                           128                0
         6  2                           128                0
         7  2                           128                0
      tile 0 op_in to tile 7 op_out: 16 cycles
      PASS operand_latency: every tile takes 2 cycles on 128 operands (top netlist)

- the clock report fails on the tree's internal slew as on Q7 (175 of 24,377 pins over 60 ps at
  TT, worst 198.9 ps at ``clkbuf_0__44102_/A``); adjacent tiles' clock pins lie within 2.2 ps at
  SS, 1.0 ps at FF and 1.4 ps at TT;
- the ring-load run fails on its figures as before (4,156 and 4,178 cycles per chunk against
  3,600);
- the count of nets across the tile row reads the global route, before the ECO: 0 over a tile,
  227 in channels between tiles, 0 in the end columns. It does not see the ECO's M7 route of
  net20383.

The top's hand-off views (``make handoff-top``) were built from Q8's final database.

Top at the revised outline: Q6 signed, and the sign-off ECO (Q7)
================================================================

Q6 (``top-q6-route.rst``) was finished and streamed, copied into the build folder's ``base``
variant and signed with ``signoff run signoff/akepa.toml --record`` at commit e3abec9, whose pin
order is written from Q6's final database. It is the first sign-off of the committed
configuration at the revised outline.

Sign-off of Q6
--------------

::

    SIGNOFF FAIL akepa (not signed off): 25 passed; failed: clocks, rebuilt, goals; open: slack, electrical

The three failed checks failed only on pending rows under which nothing failed any more (clock-pin
slew, the pin order and the outline goal), so those rows were removed. Every other check passed,
among them drc (no marker outside the stock rules), lvs, ir (1.07% against 2.0%), routing and the
goal of at most 170,000 um2 (166,464 um2).

========================= ============================ ============================
check                     Q6 (816 x 204 um)            Q5n (same outline, unrepaired)
========================= ============================ ============================
setup (SS)                -9.4 ps, 2 endpoints         -78.8 ps, 37 endpoints
hold (FF)                 +0.6 ps                      -40.2 ps, 120 endpoints
hold (TT / SS)            +5.6 ps / -1.5 ps, 1 endp.   -19.5 ps / -12.7 ps
slew over 320 ps (SS)     45 pins, worst 770 ps        179 pins, worst 499 ps
capacitance (SS)          7 pins, worst 39.9 fF        met
clock-pin slew (TT)       met                          11 pins, worst 169.3 ps
========================= ============================ ============================

The setup miss is ``e_ready`` into ``east_end.east.skid_valid`` through three hold cells::

     0.3570    1.1827 ^ input external delay
     0.1188    1.4162 v hold36208/Y (HB4xp67_ASAP7_75t_R)
     0.1110    1.5272 v hold22674/Y (HB4xp67_ASAP7_75t_R)
     0.0345    1.6057 v eco_hold_end_7336492/Y (HB1xp67_ASAP7_75t_R)
                                       -0.0094   slack (VIOLATED)

The port budget counts from the mean clock arrival of the routed layout, which sign-off takes at
``east_end.east.queue[1][57]/CLK`` (826 ps). The flow's threshold swaps, which read +5.1 ps, used
``5_route.sdc``, where the clock tree stage had frozen the reference pin at
``west_end.column_exponents[124]/CLK``, a register of another branch. The repair and swaps
stages therefore judged every port path against a different budget from sign-off's. The hold
miss at SS (-1.5 ps) is a direct register-to-register path,
``west_checkpoint_data[73]`` (an SDFHx1 SLVT flop) into ``west_end.inverted_write_data[201]``.

The slew and capacitance misses come from 12 drivers. Eight are ``HB1xp67`` hold buffers that
the routed repair's ``repair_design`` put on nets across the tile row (``wire36172`` to
``wire36182``): the repair had allowed the kit's hold buffers for its hold steps before it ran
``repair_design``, which then took the smallest buffer that it could use, and it read the new
nets without wire. Each drives about 110 um, up to 40 fF. The others are a 71-pin net behind a
``BUFx6f``, a 36-pin scan enable net behind a ``BUFx3``, a scan data net behind an ``SDFHx2`` and
one net across the row (``net20383``) that runs 104 um of M3 down the channel at x = 237 um
(the DEF's route), 345 ps at its load.

Project checks on Q6
--------------------

Run with sign-off's SPEF and Q6's final database:

- Flat timing passes: loop setup +96.9 ps at SS and loop hold +103.3 ps at SS and +46.8 ps at
  FF in all eight instances; tile7 into the top +4.7 ps at FF (-17.0 ps on Q5n), every other
  boundary +58.4 ps or more (``doc/loop_slack.rst``).
- Scan shift through every chain of the top passes.
- The clock report fails on slew: 176 of 24,377 clock tree pins over 60 ps at TT, worst 199.0 ps
  at the input of ``clkbuf_0__44102_``, 122 um from its ``ICGx1`` gate ``_79533_``. Adjacent
  tiles' clock pins are within 2.6 ps at SS. Sign-off's own clock check, which reads register
  clock pins, passes.

Fixes in the flow
-----------------

- ``flow/eco_load.tcl``: the repair, electrical and swap stages read the routed database without
  ``5_route.sdc`` and source the flow's constraints after the extraction, so that the port
  budgets count from the mean clock arrival that sign-off finds.
- ``flow/akepa/eco_repair.tcl``: the hold buffers are barred again for ``repair_design`` and the
  setup repair, and allowed for the hold repair only. Run on Q6's route as a test (stopped after
  the repair, not routed), the changed repair needed 194 hold buffers for 219 endpoints and none
  in front of single endpoints, and touched 642 nets (Q6's repair: 375 endpoints, 193 leftover
  hold cells, 1,036 nets).
- ``flow/eco_timing.tcl``: each corner keeps its own hold floor, so that a setup swap cannot open
  a hold miss at FF down to the depth of an SS miss.
- ``flow/akepa/eco_electrical.tcl`` (new, after the repair's route and swaps): the drivers of
  nets over a slew or capacitance limit, read over their own extracted wires, take the smallest
  larger size of their family that clears the net with a tenth of the slew limit to spare (else
  the limit itself); a net that no size clears keeps its driver and is routed again at twice the
  width. Only the resized cells move, and only their nets lose their wires
  (``flow/akepa/eco_nets.tcl``, shared with the routed repair). Its detailed route and a second
  round of swaps follow.

Sign-off ECO (Q7)
-----------------

Q7 is Q6's final database through the new stages. The electrical repair found the same 45 pins as
sign-off, and left hold cells at the three endpoints that the swaps had left under 1 ps::

    eco electrical: 45 pins over their slew or capacitance limit
    eco electrical: place18731 BUFx6f_ASAP7_75t_L to BUFx16f_ASAP7_75t_L
    eco electrical: place20022 BUFx3_ASAP7_75t_L to BUFx4_ASAP7_75t_L
    eco electrical: preload_return.inverted_held[336]$_DFF_P_ SDFHx2_ASAP7_75t_R to SDFHx4_ASAP7_75t_R
    eco electrical: wire20384 BUFx6f_ASAP7_75t_L to BUFx6f_ASAP7_75t_L, still over
    eco electrical: wire36172 HB1xp67_ASAP7_75t_L to BUFx2_ASAP7_75t_L
    ...
    eco electrical: 11 drivers sized up; 1 pins still over: wire30745/A
    eco electrical: 3 hold cells in front of 3 endpoints under 1 ps
    eco electrical: 1 nets routed again at twice the width: net20383
    eco electrical: 14 new or resized cells (11 of them placed anew), 0 removed; 32 nets touched

Run on Q6's final database as a test, the swap stage with the constraints read afresh found
setup at -7.4 ps (sign-off: -9.4 ps) and took it to +5.1 ps with 2 swaps; it found no swap for
the -1.5 ps hold miss, which the hold cells above now take.

The electrical repair's detailed route kept the wires of every other net, including the scan
enable net on which Q6's repair route had stopped, since the second route was first run without
the listed pin. It stopped on that pin in the same place, 90% into its third pass, after 1 h 33
min at 8 threads (1,837, 990 and 918 violations)::

    [ERROR DRT-1231] Pin east_end.east.queue\[1\]\[50\]$_DFF_P_/SE does not have access point

Every detailed route of the repair stages now releases the listed pin. Started again from the
same repaired database at 14 threads (the flow pins 8; the machine had nothing else to run), the
route counted 1,862, 1,005, 925 and 45 violations after its first four passes, 18 from its
ninth and 6 at its 64th and last, after 2 h 30 min (peak 27.0 GB). All six are on the widened
net::

    violation type: Rect Only
        srcs: net:net20383
        bbox = (240.2400, 46.6450) - (240.2640, 46.6720) on Layer M5

The swaps that follow, with the constraints read afresh, found setup at -7.4 ps and took it to
+5.1 ps with 2 swaps; hold was +1.1 ps, so they left it.

Sign-off of Q7
--------------

Q7 was finished, copied into ``base`` (its pin order is Q6's, unchanged) and signed with
``--record`` at commit 10fe1cd::

    FAIL  routing      5 of 6 items passed, 1922 s
            fail rules/Rect_Only/M5: 6 in .../routing/violations.txt: net20383 at 240.246 46.660 um, ...
    FAIL  drc          3 of 7 items passed, 2250 s
            fail rule/M4.W.3: 2 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...
            fail rule/M5.AUX.3: 2 of 'M5 may not bend' at (240.24, 46.65) in akepa, (240.26, 46.65) in akepa ...
            fail rule/M5.W.3: 4 of 'M5 horizontal width may not be an even integer multiple of its minimum width' ...
            fail rule/M7.W.3: 2 of 'M7 horizontal width may not be an even integer multiple of its minimum width' ...
    SIGNOFF FAIL akepa (not signed off): 26 passed; failed: routing, drc, slack, electrical

Slack and electrical failed only on their pending rows, under which nothing failed any more, so
those rows were removed:

========================= ============================ ============================
check                     Q7                           Q6
========================= ============================ ============================
setup (SS)                +3.6 ps                      -9.4 ps, 2 endpoints
hold (FF / SS / TT)       +0.4 / +4.3 / +7.8 ps        +0.6 / -1.5 / +5.6 ps
slew and capacitance      met                          45 and 7 pins at SS
router markers            6, on net20383               0
drc                       10 markers, on net20383      met
lvs, IR drop, clocks      met, 1.07%, met              met, 1.07%, met
========================= ============================ ============================

Every routing and drc marker lies on the one net that was routed at twice the minimum width. The
kit's deck bars a width that is an even multiple of the minimum on every routing layer, and every
routing layer carries the RECTONLY rule, so widening a wire is not a fix on this kit. The
electrical repair no longer widens a net; a net that no driver size clears keeps its driver and is
reported, which leaves net20383's 345 ps at the load open until that net is routed on an upper
layer. That change has not been run.

Project checks on Q7, with sign-off's SPEF where they time: flat timing passes (loop setup +96.9
ps at SS, loop hold +46.8 ps at FF in all eight instances, tile7 into the top +5.3 ps at FF), scan
shift through all 41 chains (51,595 scan flops), the four-state check and operand latency (2 cycles
in every tile) pass, the SLVT share of the final databases is 7.5% of 73,732 cells (tile 13.1%),
and the clock report fails on tree slew as on Q6 (175 pins over 60 ps at TT, adjacent tiles within
3.3 ps at SS). The threshold share in ``make signoff`` read the placed databases; it now reads the
final ones (``make vt-share-final``).

A trial of sizing the clock tree's drivers the same way (not committed) found 450 tree pins over
58 ps at SS. Moving each ``ICGx1`` gate up to ``ICGx2`` to ``ICGx5`` brought its loads from 65 to
308 ps down to 36 to 89 ps. The tree's ``BUFx12f`` buffers, even at ``BUFx24``, gained 10 to 20%,
since their wires limit them, and 168 pins stayed over. The tree's internal slew is left to the
clock tree stage.

T10d and Q12: port registers at the west inputs, and a flow that resumes
=======================================================================

The build folder of T10c and Q11 did not survive another change of machine. Both levels were built
again from an empty folder, with two changes at the top aimed at the west inputs, the only misses
left on Q10f, and a flow that no longer starts over after a new checkout.

What changed
------------

- The west stream takes every ``w_data`` bit straight into a register of its own (``port_data``),
  with one load and no write-enable mux, and copies a beat into a skid entry one cycle later, when
  the registered ``w_valid`` and ``w_ready`` commit it (commit c58cdc5). The stream's latency is
  unchanged (``bench_cycles_per_chunk`` 3452).
- The top's hold repairs may use only SLVT hold cells: on Q11 the west data paths were built of
  HB4xp67 RVT, which cost 2.84 ps at SS for each ps at FF, where the window allowed 2.02
  (``top-q11-new-machine.rst``).
- ``w_valid`` goes straight into its port register (``beat_seen``); the ready outcome for a moved
  beat and the one for none are registered apart, and ``beat_seen`` chooses between them ahead of
  ``w_ready`` (commit 025d508, after the first attempt below). This is the same function cycle for
  cycle, so every west input now ends at a register of its own. ``beat_seen`` has no reset, since
  ``ready_seen`` and both outcomes are reset and mask it (commit ff87d07).
- The top's hold repairs, at the tree, after global routing and in the routed repair, may not pad
  with RVT or LVT buffers (``HOLD_BARRED_CELLS``, commit ff87d07, after the second attempt).
- ``make`` redates unchanged files to the dates the build folder saw, runs the ECO steps through
  ``scripts/step.py`` with a marker and saved databases for each, and runs an ORFS stage again
  where the level's settings or a hook script are newer than its result (commits a89482a and
  0edaf1b).

The bench's 16 items, four-state RTL and the mutant runs were run on each RTL change. The first
shape of the ready logic left a mutant survivor in its moved-beat term, which the west_stall run
now kills (commit 146169d, ``make mutant-bench-selftest``).

The tile (T10d)
---------------

The tile's inputs are those of T10c. Its build of this session ran under the earlier Makefile, so
its two ECO steps had no markers, and the first ``make`` under the new one ran them again from the
route's own database, then the final stage and the three views. Sign-off at -j 4 gave the figures
of T9, T10 and T10c exactly, so the steps reproduce the database that they replace::

    figures: ... wire_length_um=1.6309e+05 power_mw=20.053 period_ns=0.8928
      setup_slack_ns=0.005554 hold_slack_ns=0.001977 timed_endpoints=18732 exceptions=4
    SIGNOFF PASS akepa_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults

The hand-off IR report passed. A second ``make`` kept both ECO steps and the views.

The first attempt (Q12a) at the clock tree
------------------------------------------

Q12a is commit a89482a. Its clock tree database was read outside the flow (placement parasitics,
both corners, port budgets after the tree) on the west inputs:

========================================= ================ ================
west input                                setup at SS      hold at FF
========================================= ================ ================
``w_data`` into ``port_data``             -3.3 ps (1)      -3.6 ps (29)
``w_valid`` into the ready register       -62.1 ps (1)     +109.1 ps
========================================= ================ ================

The reference pin of the port budgets was ``east_end.buffers[0].buffer.drain_data[20]/CLK``. The
register's clock came 158.3 ps before it at SS and 68.9 ps after it at FF, derates included, so
a data path from a west pin had to fit under 244.4 ps at SS and over 81.7 ps at FF, a ratio of 2.99
(Q11's window allowed 2.02). The clock tree stage's own hold repair had built each ``w_data`` path
of six BUFx2 RVT around the input buffer, at 2.6 ps at SS for each ps at FF on light loads and
more on the input buffer's load: 247.7 ps at SS and 78.1 ps at FF on the worst paths. Because
the SLVT hold cells were the only ones allowed, the repair took plain RVT buffers, not SLVT ones;
the threshold swaps of the ECO steps and the SLVT ladder of the last hold step take their place
later.

The ``w_valid`` miss had another cause. The ready register and its select logic were placed far
from the west pin, behind two buffers and about 70 ps of wire, and ``w_valid`` then passed an
inverter, two ANDs and an AO21 (120 ps). Q12a was stopped in global routing and the ready logic
moved behind the register (commit 025d508).

The second attempt (Q12b) at the clock tree
-------------------------------------------

Q12b, commit 025d508, was read the same way:

========================================= ================ ================
west input                                setup at SS      hold at FF
========================================= ================ ================
``w_data`` into ``port_data``             -37.1 ps (48)    +6.5 ps
``w_valid`` into ``beat_seen``            -89.0 ps (1)     +160.4 ps
========================================= ================ ================

Its tree placed the reference pin at ``east_end.pair_exponents[60]/CLK``, 1,119.7 ps at SS against
987.4 ps in Q12a, and the port registers' clock 210.3 ps before it at SS, derates included. The
``w_data`` paths again held six BUFx2 RVT each (230.4 ps at SS on the worst), so hold at FF had
room and setup at SS had none. ``w_valid`` now reached one register, but that register was placed
away from the pin: its input buffer (BUFx2, LVT) drove 13.2 fF at 86.7 ps of slew into a
placement buffer and another wire, and the AND of the register's synchronous reset followed
(223.5 ps in all). Q12b was stopped at the start of global routing. Both causes are mended in
commit ff87d07, which Q12 runs.

Q12 at the clock tree
---------------------

Q12, commit ff87d07, read the same way at its clock tree:

========================================= ================ ================
west input                                setup at SS      hold at FF
========================================= ================ ================
``w_data`` into ``port_data``             -17.6 ps (29)    -31.1 ps (103)
``w_valid`` into ``beat_seen``            -30.5 ps (1)     +108.8 ps
========================================= ================ ================

The hold repair now padded with HB4xp67 SLVT and left 103 data inputs under zero at FF, since
setup at SS had no room for more. The reference pin was ``west_end.stream.entries[0][80]/CLK``,
behind a clock gate; the port registers' clock came 129.7 ps before it at SS and 118.4 ps after it
at FF, derates included, so a path from a west pin had to fit under 270.7 ps at SS and over
120.7 ps at FF, a ratio of 2.24. The two clock paths share every buffer from the clock port to
``clock_end_west``; at its output the reference path arrives at 592.2 ps (late, SS) and the
register's at 511.8 ps (early, SS), and 369.4 ps against 425.5 ps at FF, so 80.4 ps of the offset
at SS and 56.1 ps at FF lie on the shared path, which sign-off's reports credit with 0.0 ps of
reconvergence pessimism. Without derates the register's clock came 28 ps before the
reference at SS and 49 ps after it at FF: its branch runs 1.40 times slower at SS than at FF, the
reference pin's 1.54 times, so the 5% derates on about 1 ns of clock and this difference in the
branches together set the window.

Across the trees so far the window allowed 2.02 (Q11), 2.99 (Q12a) and 2.24 (Q12). The kit's
tables, read at 20 ps of input slew at SS and 10 ps at FF, the slower edge at SS against the faster
at FF, with the 5% derates, give the cost of a padding cell in ps at SS for each ps at FF:

=================== ============= ============= =============
cell                SLVT          LVT           RVT
=================== ============= ============= =============
BUFx2, BUFx3        2.14 to 2.17  2.29 to 2.33  2.49 to 2.53
BUFx4               2.06          2.26          2.54
HB1xp67 to HB4xp67  2.14 to 2.36  2.26 to 2.64  2.45 to 2.99
=================== ============= ============= =============

So no choice of padding cell closes the west inputs on a tree like Q11's, and on Q12's only the
SLVT buffers fit, with little to spare for the input buffer and the wire. The window is set by
where the port registers' clock sits against the reference pin at each corner, and that varies
from tree to tree; the tree is where it must be fixed. A trial on Q12's tree database, outside the
flow, swapped the four buffers that clock only the worst setup input's port registers from LVT to
RVT: the setup misses at SS fell from 29 to 2 (worst -16.7 ps), and hold at FF went from -31.1 to
-45.2 ps on 105 endpoints. Clocking the branch later at both corners trades one side for the other,
as the padding does; the branch must instead change how its delay at SS compares with its delay at
FF.

Q12 at global routing
---------------------

Global routing and its repair took 39 min 29 s with no overflow (14.45% of the routing resources
used, 1,355,279 um of global route). The setup repair ended at +5.8 ps against its 15 ps margin,
after removing 31 buffers, and the hold repair added 106 SLVT hold buffers, then the flow's own
hold step 68 hold cells in front of 110 endpoints under 10 ps. The flow's report at the end of the
stage::

    worst slack max -0.1
    worst slack min -0.4
    tns max -0.1

Read outside the flow with global-route parasitics, the west inputs came out far better than at the
tree: ``w_data`` setup +0.5 ps at SS and hold -0.4 ps at FF (one endpoint, ``port_data[46]``),
``w_valid`` +68.0 ps and +27.1 ps. The repair had room at the west inputs once the routed tree and
the global-route parasitics replaced the estimates. The detailed route started at 03:46 UTC, at 14
threads. At 04:47 it was in its third pass, with 34,825 violations after the first and 7,760 after
the second (Q11: 31,880 and 6,254). The route, the ECO steps, the final stage and the top's
sign-off had not run to their end when this was written; ``make signoff`` on the same build
folder goes on from the step that stopped.

Layout picture of Q12's global route database: ``akepa-q12-grt.png``
(``scripts/layout_picture.py`` on ``5_1_grt.odb``).

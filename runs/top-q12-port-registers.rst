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
  cycle, so every west input now ends at a register of its own.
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
moved behind the register (commit 025d508). Q12 is the run of that commit.

Q12
---

Not yet read.

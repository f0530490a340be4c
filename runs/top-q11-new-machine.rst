T10c and Q11: both levels from an empty build folder on a new machine
=====================================================================

The build folder of runs T10 and Q10 to Q10f did not survive a change of machine, so neither the
signed tile nor Q10f's routed top was left to work on. ``make signoff`` was started at commit
bac342e in an empty build folder on 2026-12-29 at 14:43 UTC, at the thread counts that the
Makefile pins (8, and 14 for the top's detailed routes). Two commits landed while it ran, before
the stages that they change: 9bc5d7a (the last hold step's ladder, below) and 7c89e26 (the hold
step leaves out output ports). Q11 is the top of this run; since every ECO now runs with the
settings of those commits from its start, Q11 does not repeat Q10d to Q10f.

The tile (T10c)
---------------

Synthesis to the tile's three timing views took 42 minutes (14:43 to 15:25). ``make handoff-tile``
and ``signoff run signoff/akepa_tile.toml -j 4`` followed, beside the top's stages::

    PASS  record       15 of 15 items passed, 0 s
    figures: bench_cycles_per_chunk=3452 synth_cells=26642 die_area_um2=6533.7 core_area_um2=6177.1
      cell_area_um2=4452.8 wire_length_um=1.6309e+05 power_mw=20.053 period_ns=0.8928
      setup_slack_ns=0.005554 hold_slack_ns=0.001977 timed_endpoints=18732 exceptions=4
      excepted_endpoints=0
    SIGNOFF PASS akepa_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults

Every figure equals T9's and T10's, so the tile rebuilds exactly on this machine too. The hand-off
IR report passed (``IR REPORT PASS``). Sign-off's mutant runs still count the tile's known survivor
in ``group[2].busy`` (the pending row ``mutant_survivors``).

The top up to global route (Q11)
--------------------------------

========================= ================================ ===================================
stage                     Q11                              Q10 (same RTL)
========================= ================================ ===================================
synthesis to placement    15:25 to 15:43                   not timed
clock tree                11 min 43 s                      11 min 41 s
global route and repair   41 min 46 s, no overflow, 190    41 min 40 s, no overflow, 190 hold
                          hold cells in front of 272       cells in front of 272 endpoints
                          endpoints under 10 ps            under 10 ps
========================= ================================ ===================================

Detailed route and routed repair
--------------------------------

The first detailed route (14 threads) took 1 h 48 min, with nothing else heavy on the machine
after its first minutes, and ended with no violation (31,880, 6,254, 5,218, 416, 95, 49, 42, 42
and 0 violations), 1,175,212 um of wire and 906,693 vias (Q10: 1,175,363 um). The routed repair
on it read and left::

    eco repair: setup -70.4 ps, hold -47.1 ps (slow -41.2, fast -47.1)
    eco repair: 38 nets across the tile row given a buffer at the far mouth of their channel
    eco repair: 3 hold cells in front of top registers fed from a tile
    eco repair: setup -24.5 ps, hold -20.2 ps (slow -19.3, fast -20.2)
    eco repair: 148 hold cells in front of 207 endpoints that the repair left under 5 ps
    eco repair: 492 new or resized cells (21 of them placed anew), 0 removed; 826 nets touched,
      45 others given new guides

Its detailed route, which keeps the untouched nets' wires (``flow/eco_route.sh``), went through in
its first attempt, with no DRT-1231 stop, in 1 h 13 min at 14 threads (6,986, 1,957, 1,705, 79,
23, 13, 9, 9 and 0 violations; 1,175,950 um of wire). The threshold swaps on it (5_4) read::

    eco: setup slack -49.7 ps before, 2.0 ps after 33 threshold swaps; 0 endpoints passed over
    eco: hold slack -16.6 ps before, -8.2 ps after 39 threshold swaps; setup 2.0 ps;
      5 endpoints passed over

The swaps were being applied when this was written, at 20:34 UTC, five hours and 50 minutes after
the start; the two electrical rounds, whose hold step takes what the swaps leave, the last swaps,
the final stage and the sign-off of the top had not run.

Q10's routed repair had left setup +1.5 ps and hold -9.3 ps; its clock steps were on then (they
are off since Q10d), so the two readings are not of the same repair. The threshold swaps and the
electrical rounds that follow close what it leaves.

The west port window at the clock tree
--------------------------------------

Read on Q11's clock tree database with placement parasitics (the flow's session, both corners
loaded, one reference pin for the port budgets: ``checkpoint_buffer.checkpoint_data[257]/CLK``),
the west data input ``w_data[108]`` into ``west_end.stream.entries[1][108]`` already misses both
ways: setup -37.0 ps at SS and hold -22.6 ps at FF. Its window, from the same reports:

======================================= ================ ================
figure                                  setup at SS      hold at FF
======================================= ================ ================
reference pin's clock (late at SS,      1,138.8 ps       683.4 ps
early at FF)
register's clock (early at SS, late at  990.6 ps         804.5 ps
FF)
data path from the port that fits       at most 248.9 ps at least 123.4 ps
the data path as built                  285.9 ps         100.7 ps
======================================= ================ ================

The path as built is ``hold21111`` (HB4xp67 RVT), the input buffer and ``hold21112`` (HB4xp67 RVT),
which the clock tree stage's hold repair added: 2.84 ps at SS for each ps at FF, where the window
allows 2.02. A path of SLVT buffers costs about 1.8 with the derates (1.6 by the kit's tables),
and the RVT hold cells 2.1 to 2.9, more where their input slew is high. The register's clock is
148.2 ps earlier than the reference pin's at SS and 121.1 ps later at FF: the 5% derates on about
1 ns of clock at SS and 0.7 ns at FF account for about 106 and 74 ps of that, without common-path
credit; the rest is where the two branches differ. Sign-off holds each port register within 5% of
the period (44.6 ps) of the mean at every corner (its clocks check), so the register cannot be
clocked much earlier to widen the window.

The last hold step's ladder
---------------------------

The electrical repair's last hold step now climbs ``ECO_LAST_HOLD_CELLS``: BUFx2, HB1xp67,
HB2xp67, HB3xp67 and HB4xp67, all SLVT (13.2 to 37.2 ps at FF and 21.3 to 66.4 ps at SS by the
kit's tables at 20 ps of input slew and 1.5 fF), where it added HB1xp67 to HB4xp67 RVT before
(commit 9bc5d7a). A trial on Q11's clock tree database, outside the flow, ran the step on the 40
worst hold endpoints under 15 ps (setup floor 5 ps): it added 62 cells, climbed the ladder to
each endpoint's margin or to the step that would take setup under the floor (for example
``east_end.segment_exponent[1]``: HB4xp67 and HB2xp67, setup 96.7 to 9.4 ps), left the endpoints
without setup room alone (``entries[1][108]``, ``entries[0][104]``, ``entries[1][21]``), and
refused a ladder with a cell that no library holds (FLW-1019). The trial first stopped in
``hold_ends`` on the output port ``scan_out[33]``, under the margin there; output ports are now
left out (commit 7c89e26).

Layout picture of Q11's first detailed route: ``akepa-q11-route.png`` (``scripts/layout_picture.py``
on ``5_route.odb`` before the routed repair).

From a clean checkout: the tile (T9c) and the top up to global route
====================================================================

The tile's part of ``make signoff`` (``make signoff-tile``: synthesis, floorplan, placement,
clock tree, routing, the tile's ECO, finish, the three timing views, the hand-off views and
``signoff run signoff/akepa_tile.toml -j 4``) was run in a fresh clone of commit 5bf903d with an
empty build folder, on 8 cores beside the top's sign-off run, on 2026-12-27. It started at
16:58 UTC; the views were written at 17:39 and sign-off ended at 17:55::

    PASS  slack        30 of 30 items passed, 194 s
    PASS  drc          3 of 3 items passed, 784 s
    PASS  record       15 of 15 items passed, 0 s
    figures: bench_cycles_per_chunk=3452 synth_cells=26642 die_area_um2=6533.7 core_area_um2=6177.1 cell_area_um2=4452.8 wire_length_um=1.6309e+05 power_mw=20.053 period_ns=0.8928 setup_slack_ns=0.005554 hold_slack_ns=0.001977 timed_endpoints=18732 exceptions=4 excepted_endpoints=0
    SIGNOFF PASS akepa_tile: 28 passed; not applicable: lock, frozen, macros, antenna, levels, faults

Every figure equals run T9's in ``signoff.csv`` (setup +5.554 ps, hold +1.977 ps, 163,090 um of
wire), so the committed tile flow rebuilds T9 exactly at its pinned thread count. The lock check
did not apply in the clone, where sign-off found nothing to compare with; in the working checkout
it passes.

The top
-------

``make signoff`` was then started in the same clone at 17:57 UTC, on 8 threads. Up to global
route, each stage came out exactly as in the runs that built Q8:

======================== ================================ ================================
stage                    clean clone                      Q5 and Q6
======================== ================================ ================================
synthesis                the same netlist (md5 f059dd4c)  the same
global placement         1,270 buffers in 760 nets        the same
resized placement        844 buffers in 355 nets          the same
detailed placement       997,521.3 um legalized HPWL      the same
clock tree               8 hold buffers, 296 cells sized  the same
global route and repair  setup +12.1 ps, hold -18.6 ps,   the same (Q6)
                         195 hold cells at 213 endpoints
======================== ================================ ================================

The clock tree took 7 min 25 s and the global route with its repair 28 min (Q5: 12 min 40 s,
Q6: 37 min, on a busier machine). The detailed route started at 18:52 and was still running
when this record was written. The stages after it, among them the routed repair as changed after
Q6's ran, have not been run from the clean checkout.

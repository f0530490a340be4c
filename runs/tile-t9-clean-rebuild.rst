Tile from a clean checkout (T9c)
================================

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

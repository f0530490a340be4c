Release runs
============

``signoff run --release`` applies sign-off's release bars, under which an open item fails.

akepa_tile
----------

Run on the tile's final database of run T9 at commit 5d564b9, with ``-j 4``, on 2026-12-27. It
passed::

    PASS  slack        30 of 30 items passed, 132 s
    PASS  electrical   13 of 13 items passed, 131 s
    PASS  drc          3 of 3 items passed, 1192 s
    PASS  gatesim      24 of 24 items passed, 1227 s
    PASS  mutants      2 of 2 items passed, 1275 s
    PASS  record       15 of 15 items passed, 0 s
    figures: bench_cycles_per_chunk=3452 synth_cells=26642 die_area_um2=6533.7 core_area_um2=6177.1 cell_area_um2=4452.8 wire_length_um=1.6309e+05 power_mw=20.053 period_ns=0.8928 setup_slack_ns=0.005554 hold_slack_ns=0.001977 timed_endpoints=18732
    SIGNOFF PASS akepa_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults

The record check compared the run's figures with the tile's rows of ``runs/signoff.csv``. The
project's own row ``mutant_survivors`` in ``signoff/pending`` (one tile survivor, killed by the
tile's directed unit test) is not one of sign-off's items and did not stop the release bars.

akepa
-----

Run on the top's final database of run Q8 (``top-q8-signoff.rst``) at commit 202a887, with
``-j 12`` and ``--out build/signoff/akepa_release``, on 2026-12-27, after the pending rows for
routing and drc had been removed. It passed::

    PASS  slack        36 of 36 items passed, 283 s
    PASS  electrical   13 of 13 items passed, 272 s
    PASS  lvs          7 of 7 items passed, 590 s
    PASS  ir           2 of 2 items passed, 862 s
    PASS  mutants      2 of 2 items passed, 1005 s
    PASS  routing      6 of 6 items passed, 1083 s
    PASS  drc          3 of 3 items passed, 1728 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_cycles_per_chunk=3452 synth_cells=50577 die_area_um2=1.6646e+05 core_area_um2=1.6414e+05 cell_area_um2=12457 wire_length_um=1.1869e+06 power_mw=258.78 period_ns=0.8928 setup_slack_ns=0.004519 hold_slack_ns=0.000357 timed_endpoints=64892 exceptions=21 excepted_endpoints=21105 max_delays_ns=30.893
    SIGNOFF PASS akepa: 31 passed; not applicable: frozen, antenna, faults

The record check compared the run's figures with the top's rows of ``runs/signoff.csv``, written
by the ``--record`` run on the same database at commit c1bf2cb. The levels check read the tile's
release run above. The project's rows in ``signoff/pending`` (the clock tree's internal slew, the
ring load and the mutant survivors) are not sign-off's items and did not stop the release bars.

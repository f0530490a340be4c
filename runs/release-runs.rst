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

Not run. The top's last sign-off (run Q6) has open items, so its release run would fail.

Akepa-LAB release notes
=======================

Release 1.0
-----------

Release 1.0 is the state-recurrence engine ``akepa`` at 816 x 204 um with its eight hardened
tiles ``akepa_tile`` (62.208 x 105.03 um) and ten 256x256 SRAMs, on ASAP7 at 1.12 GHz. The tile
is run T9 and the top run Q8 (records in ``runs/``, the run table in ``runs/runs.rst``).

What it contains
~~~~~~~~~~~~~~~~

================================ =================================================================
part                             where
================================ =================================================================
RTL, frozen as of commit 0358cf2 ``rtl/``, one module per file
reference model, case generator  ``model/``
testbench, cases, unit tests     ``tb/``, ``tests/``
constraints by mode              ``flow/akepa.func.sdc``, ``flow/akepa.shift.sdc`` and the tile's
flow, floorplan, ECO stages      ``flow/``, ``designs/``, ``Makefile``
sign-off configurations          ``signoff/akepa.toml``, ``signoff/akepa_tile.toml``
pin order of each level          ``signoff/pins/akepa.csv``, ``signoff/pins/akepa_tile.csv``
project checks                   ``scripts/`` (``doc/checks.rst``)
documents                        specification, interface, integration notes, design review,
                                 testbench, checks, these notes
================================ =================================================================

The hand-off views are not committed. ``make handoff`` builds them from the final databases into
``build/handoff/<level>/``: GDS, LEF, Liberty at the slow, typical and fast corners (each written
in a session of its own), netlist, SPEF and SDC by mode, and the pin order
(Akepa-LAB integration notes, Views).

Sign-off
~~~~~~~~

Both levels give SIGNOFF PASS under sign-off's release bars (``runs/release-runs.rst``): the
tile on run T9 at commit 5d564b9, and the top on run Q8 at commit 202a887. The figures below were
written by ``signoff run --record`` on the same databases, and the release runs compared their
own with them. The top's record run at commit 5bf903d, after the release run, gives SIGNOFF PASS
with the same figures.

Figures
~~~~~~~

Sign-off's figures (``runs/signoff.csv``, written by ``signoff run --record``):

=========================== ==================== ====================
figure                      akepa_tile (T9)      akepa (Q8)
=========================== ==================== ====================
period                      0.8928 ns            0.8928 ns
setup slack (SS)            +5.6 ps              +4.5 ps (estimate)
hold slack (worst corner)   +2.0 ps              +0.36 ps (FF, estimate)
power (TT, workload run)    20.05 mW             258.8 mW
die area                    6,533.7 um2          166,464 um2
core area                   6,177.1 um2          164,142 um2
cell area (own cells)       4,452.9 um2          12,457 um2
cells at synthesis          26,642               50,577
wire length                 163,090 um           1,186,860 um
timed endpoints             18,732               64,892
=========================== ==================== ====================

The top's setup and hold figures are estimates for the paths to and from the SRAMs, which are timed
at the slow and fast corners with the typical view of ``fakeram7_256x256`` derated by 10% each way.

The project's own targets and their measured values stand in the README's table, each with its
run. At the top, for run Q8: static IR drop 1.07% (VSS) and 0.94% (VDD) against 2.0%, with every
SRAM taken at 3 mW (an estimate). Flat timing across the hierarchy passes in all eight tile
instances, with tile7 into the top the thinnest boundary (+5.3 ps of hold at FF,
``doc/loop_slack.rst``). Adjacent tiles' clock pins lie within 2.2 ps, all 41 scan chains
shift, no output is unknown after reset, every tile takes the same two cycles of operand latency
in the routed netlist, and the SLVT share is 7.5% at the top and 13.1% in the tile.

How the signed databases were built
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` rebuilds both levels from committed files. It has not been run to its end from a
clean checkout for this release. By the stage times of runs Q5 to Q8 at 8 threads, the top takes
about 8 hours: up to global route under an hour, then the detailed route (2 h 33 min), the routed
repair's route (2 h 09 min), the electrical repair's route (50 min), the finish and sign-off. The
signed databases were built stage by stage instead, each stage from the committed scripts of its
time:

- the tile, run T9, through its flow and ECO with the scripts of commit 49b1f18. The tile's part
  of ``make signoff`` was then run in a fresh clone of commit 5bf903d with an empty build folder
  and gave SIGNOFF PASS with exactly T9's figures (run T9c, ``runs/tile-t9-clean-rebuild.rst``);
- the top up to global route, runs Q1 to Q6, with the scripts of commits 49b1f18 to 4d27f7b; its
  detailed route and routed repair with those of commit 6208116, and the repair's second detailed
  route with those of the commit after it;
- the sign-off ECO on Q6's final database (extraction, electrical repair, its route and swaps),
  run Q8, with those of commit c1bf2cb.

The routed repair changed after Q6's repair ran (commit 47da325: the hold buffers are barred
from ``repair_design``). A test of the changed repair on Q6's route needed 194 hold buffers for
219 endpoints and touched 642 nets, against 1,036 in Q6's repair, but it was not routed or signed.
A ``make signoff`` from a clean checkout therefore runs a different routed repair from the one in
Q8. Started in a fresh clone of commit 5bf903d, it reproduced every stage of Q5 and Q6 exactly up
to global route (``runs/tile-t9-clean-rebuild.rst``). Continued in that clone after this release,
at commit bea2d5d (run Q9, ``runs/top-q9-clean-rebuild.rst``), it routed cleanly, its routed
repair's route went through on the fourth attempt after three stops on pins without access point
(DRT-1231), and the top gave SIGNOFF PASS with figures within the bars of Q8's record (setup
+6.1 ps at SS, hold +2.8 ps at FF), once the tile's sign-off had been run again on the tile's GDS
as the second part of the rebuild had written it.

Listed misses
~~~~~~~~~~~~~

Each stands in ``signoff/pending`` with its figure:

================================ ================================================================
item                             figure
================================ ================================================================
``tile_clock_skew``              the clock report fails on the tree's internal slew: 175 of
                                 24,377 clock tree pins over 60 ps at TT, worst 198.9 ps behind
                                 the ``ICGx1`` gate ``_79533_``; the skew it measures is met
``ring_load_32_engines``         with the other 31 engines' packets on the ring, 4,156 cycles per
                                 chunk (heads of 20 chunks, new tables) and 4,178 (heads of 2
                                 chunks, stored table) against 3,600
``mutant_survivors``             sign-off's mutant runs count three survivors at the top and one
                                 in the tile, within their bars (93% and 95% caught at the top);
                                 each is settled outside sign-off's benches by a directed test or
                                 a proof
================================ ================================================================

Not in that file:

- ``make signoff`` from a clean checkout has given SIGNOFF PASS at both levels only in a rebuild
  that ran in two parts, after this release (run Q9; How the signed databases were built).
- Continuous integration took 1,524 s on its last landing, against its aim of 20 minutes.
- The top-level testbench runs under Verilator. Icarus Verilog 13.0 compiles it, and its
  simulator then stops with a segmentation fault at the start of the ``workload`` run, so the
  bench has no Icarus run.

After release 1.0
-----------------

The flow on the main line has changed since the release, so ``make signoff`` there no longer
rebuilds Q8:

- The top's three detailed routes run pinned at 14 threads (``ROUTE_CORES`` in the Makefile),
  about twice as fast as at 8; the router's result depends on the count (run Q9).
- A routed repair's detailed route first runs pin access on the repaired placement and removes
  the wires of every net that reaches a pin away from its access points, the cause of DRT-1231
  (commit 76a851c, run Q10, where it released 135 nets and the route went through at once). A
  stop on DRT-1231 still starts a further attempt with that pin's net released
  (``flow/eco_route.sh``).
- The top's clock tree is built for 60 ps of slew at the slow corner (runs C1 to C6,
  ``runs/top-clock-slew.rst``). On its clock tree database the clock report finds 4 of 24,567
  pins over 60 ps at TT against 255 on Q8's, with placement parasitics. Run Q10 routed it with
  the mended RTL: the first route reads setup -109.2 ps and hold -49.2 ps, and the routed repair
  does not close it (``runs/top-q10-mended-rtl.rst``).

- The routed repair's clock steps are off. The timing ECO moves clock branches by threshold swaps
  of their buffers (``ECO_CLOCK_SWAPS``), within a clock slew and a tile clock gap limit, and the
  electrical repair ends its incremental route without resistance awareness, which had crashed
  it, and puts a hold cell on the branch of a miss whose endpoint has no setup room. Run Q10d
  took the mended RTL to a GDS with these; the top's sign-off fails on slack (setup -2.3 ps at
  SS, hold -4.2 ps at FF) and slew at FF (7 pins up to 323.7 ps), as ``signoff/pending`` lists
  (``runs/top-q10d-clock-swaps.rst``).
- A second electrical round on the routed top works to a slew target of 308 ps, splits a wide
  net that no driver size clears, and splits the nets of setup paths whose far pin sits behind
  a long wire (``flow/akepa/split_nets.tcl``); a last timing ECO takes drivers over that target to
  faster flavors first and passes over endpoints that no swap mends. Runs Q10e and Q10f took
  Q10d's database through them: the top's sign-off on Q10f passes the electrical check and fails
  only on slack at the west stream inputs (setup -2.1 ps at SS on 5 endpoints, hold -4.6 ps at FF
  on 39), which ``signoff/pending`` lists (``runs/top-q10e-net-splits.rst``).

Top at the revised outline: hold after global routing and the first detailed route (Q5, Q6)
============================================================================================

Q5 is the top at 816 x 204 um (Q3's placement, Q4's end-group branches and the repeaters on long
register-tree nets) taken from its clock tree through global and detailed routing. The flow is
that of commit 2d96ee3 up to global routing and of commit d026c02 from the routed repair on.

Global route read again
-----------------------

The figures first recorded for Q5's global route (setup +14.2 ps, hold -56.0 ps) came from a
database that did not belong to Q5's clock tree: it held none of the 65 repeaters and 104 gate
delay stages against Q5's 43, because a second global route had run in the same build folder.
Run again from Q5's ``4_cts.odb`` (36 min at 8 threads), the global route converged with no
overflow, and after the own repair setup is +12.2 ps (TNS 0) and hold -25.3 ps (TNS -1,180.4
ps, 1,431 endpoints before the repair). The hold repair added 133 buffers and stopped at its
450-iteration limit::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 133 hold buffers.

The worst endpoints have room for delay. ``east_end.pair_exponents[32]`` misses hold by 25.3 ps
with +87.8 ps of setup slack, and the west stream's input queue (``entries[1][*]`` and
``entries[0][*]``, -11.9 to -16.1 ps) has +126 ps. The queue registers take ``w_data`` directly.
Their port budget counts from a register clock of the north-west branch, which the fast corner
clocks 75 ps before the west-end branch that clocks the queue.

A run of the same repair with 1,500 iterations (Q6, first try) held hold TNS at -1,180.3 ps from
its first hundred iterations to its 760th, when it was stopped: the repair does not take these
endpoints at all.

Hold cells in front of single endpoints
---------------------------------------

``flow/akepa/hold_cells.tcl`` gives every endpoint still under the margin after the repair up to
three hold cells that drive only its pin (``insert_buffer -load_pins``), one step a pass for all
endpoints together (a new shortest cell, or the last one a size longer), and takes a step back
where setup falls under the floor. The repair after global routing and the routed repair both
call it, the latter also for top registers fed from a tile (the step that had its own loop).
``insert_buffer`` needs the detailed placer's grid, so ``check_placement`` runs first; without
it the command stopped in ``dpl::Opendp::pointOffMacro`` (signal 11), and with
``remove_fillers`` instead with signal 8.

On Q5's global route, with the flow's margins (hold 10 ps, setup floor 15 ps):

========================= ============== ==============
Q5 global route           before         after
========================= ============== ==============
endpoints under 10 ps     217            n/m
hold cells                0              199
hold (FF)                 -25.3 ps       -18.6 ps
hold TNS                  -1,180.4 ps    -94.7 ps
setup (SS)                +12.2 ps       +12.2 ps
time                                     12 s
========================= ============== ==============

The ten endpoints left are ``east_end.pair_exponents[33]`` to ``[46]`` and the west stream's
scale multipliers (``significand_product``), whose setup leaves no room at the endpoint: their
short paths start on a clock branch that runs early at the fast corner. The routed repair on
P15e's route ran through with the shared procedure (41 tile-fed endpoints, 41 cells, hold +5.0
ps after the repair, no endpoint left for the new step).

Q6 takes Q5's clock tree through the committed global route with the hold cells (commit 1a74adb;
the first try, with the placement check unguarded, stopped with DPL-0033 on the repair's own
cells). In 37 min at 4 threads it converged with no overflow; the repair added 133 buffers and
the new step 195 hold cells in front of 213 endpoints::

    [INFO FLW-0978] global route repair: 195 hold cells in front of 213 endpoints under 10 ps

Setup is +12.1 ps (TNS 0) and hold -18.6 ps at FF (TNS -94.7 ps) on the same ten endpoints as
above, after the incremental route. Q6's global route is the start for the next detailed route.

First detailed route
--------------------

The detailed route of Q5's global route took 2 h 26 min at 8 threads (peak 24.0 GB) and ended
with no violation after its sixth pass (21,639, 4,892, 4,293, 373, 52, 26, 22, 12, 12, 0 at the
end of each pass), with 1,186,380 um of wire and 916,000 vias. With the flow's extraction the
routed top misses setup by 78.8 ps (TNS -888.9 ps), against +12.2 ps at global route. The worst
path runs from the east end's preload select (``east_end.preload_data_select[1]``, south band) to
``group_data[61]`` in the north band, 825 ps of data path of which about 200 ps are wire on the
buffered crossing. The routed repair read hold -47.0 ps at FF before its steps.

A whole sign-off of this route before the routed repair (run Q5n: the same database finished
and streamed without the repair, read by a copy of ``signoff/akepa.toml`` whose files point at
it) shows where the outline stands:

========================= ============================ ============================
check                     Q5n (816 x 204 um)           P15e (976 x 256 um, repaired)
========================= ============================ ============================
setup (SS)                -78.8 ps, 37 endpoints       +5.3 ps
hold (FF)                 -40.2 ps, 120 endpoints      -19.8 ps, 14 endpoints
hold (TT / SS)            -19.5 ps / -12.7 ps          +7.0 ps / +6.7 ps
slew over 320 ps (SS)     179 pins, worst 499 ps       144 pins, worst 635 ps
capacitance               met                          3 pins
clock-pin slew (TT)       11 pins, worst 169.3 ps      3 pins, worst 99.3 ps
LVS                       met                          met
========================= ============================ ============================

Routed repair and its detailed route
------------------------------------

The routed repair (``flow/akepa/eco_repair.tcl``, 3 min) on Q5's route, with the flow's
extraction::

    eco repair: setup -78.8 ps, hold -47.0 ps (slow -24.2, fast -47.0)
    eco repair: 14 clock drivers sized up, 19 clock pins given a buffer; 0 pins over after
    eco repair: 37 nets across the tile row given a buffer at the far mouth of their channel
    eco repair: 23 hold cells in front of top registers fed from a tile
    eco repair: 4 gated branches clocked later, 4 buffers
    eco repair: setup 5.9 ps, hold -18.1 ps (slow 5.0, fast -18.1)
    eco repair: 139 hold cells in front of 142 endpoints that the repair left under 5 ps
    eco repair: setup 5.0 ps, hold -6.8 ps (slow 5.0, fast -6.8)
    eco repair: 612 new or resized cells (37 of them placed anew), 0 removed; 1082 nets touched

The detailed route that follows routes every signal net again from the guides. It counted 29,164
violations a fifth of the way into its first pass, 56 min in (the first detailed route: 3,788 at
that point, 8 min in), and was stopped, since at that rate it would have run for many hours. The
repaired database (``5_6_eco.odb``) stays in the build cache. Two things stand in
the way of closing the top through this stage: the full detailed route of the repair costs as
much as the first one or more, and setup moved by 91 ps between global and detailed routing, so
that a margin kept at one route does not carry across the next.

A run of the router alone on the repaired database with every guide cleared and a fresh global
route (no overflow, 16 extra iterations) counted 2,803 and 3,693 violations at a tenth and a fifth
of its first pass, as the first route did (2,658 and 3,788), and was stopped there. The repaired
netlist routes as easily as the first one; what slowed the repair's route is the guides that the
repaired database carries over from the first route.

``flow/eco_droute.tcl`` therefore clears every guide and wire of the repaired database and routes
it globally again (resistance-aware, with the flow's layer adjustments) before the detailed route.
The stage ran on Q5's repaired database through its global route (no overflow) into the detailed
router's pin access, where it was stopped; it has not yet made a routed database.

Project checks on Q5n
---------------------

The project's own checks that read a routed top were run on Q5n with sign-off's SPEF:

- Flat timing (``scripts/flat_timing.tcl``, table in ``doc/loop_slack.rst``): loop setup +96.9
  ps at SS and loop hold +103.3 ps at SS and +46.8 ps at FF in all eight instances; every tile
  boundary holds at both corners (top into tile0 +62.9 ps at FF, between tiles +80.8 ps or
  more) except tile7 into the top, -17.0 ps at FF, which the routed repair's tile-fed hold
  cells address.
- Operand latency on the routed top (``make operand-latency-top`` with Q5n's netlist and T9's
  tile): 2 cycles in all eight tiles on 128 operands, 16 cycles from tile0's ``op_in`` to tile7's
  ``op_out``.
- Clock report (``scripts/clock_report.tcl``): adjacent tiles' clock pins within 1.9 ps at SS,
  1.1 ps at FF and 1.5 ps at TT; the report fails on slew, 175 of 24,331 clock pins over 60 ps at
  TT, worst 204.6 ps at the input of ``clkbuf_0__44102_`` behind clock gate ``_79533_``
  (an ``ICGx1`` whose output runs 122 um to its tree's root) and 169.3 ps at registers
  (``checkpoint_haul[0..2][30]``), before the routed repair's clock step.

Sign-off's IR check reads 1.22% on VSS and 1.20% on VDD (at most 2%), its drc and lvs pass, and
its goals pass on this outline (die 166,464 um2, at most 170,000 um2), all on Q5n, which is not a
run of the committed configuration and not recorded.

The threshold flavors of the final netlists (``scripts/vt_share.py``): the tile T9 13.1% SLVT of
31,830 cells, the top Q5n 7.4% of 73,045 (44.8% LVT, 47.7% RVT), both within 32%.

What limits the top at this outline
-----------------------------------

- The register tree is long: the tree builder balanced the end-group and north branches, whose
  trunks run 500 to 600 um from the port, by chains of up to 33 delay buffers on the free
  registers (441 in all), so that registers are clocked up to 842 ps after the port at SS in the
  routed top (the flow's finish report) on an 893 ps period. Wire-heavy branches and
  buffer-heavy chains scale differently between corners: read with placement parasitics and the
  platform's clock wire estimate, the branches' mean arrival differs from the free registers' by
  50 to 140 ps at SS and by 70 to 200 ps at FF. That skew makes most of the hold work, and the
  short paths that no hold cell can mend at their endpoint (the scale multipliers'
  ``significand_product``).
- Setup moved by 91 ps from global to detailed routing (+12.2 ps to -78.8 ps) on paths across
  the tile row, so the repair after global routing does not predict the routed top.
- The routed repair's full detailed route costs as much as the first route or more. From the carried-over guides it had eight times the first route's violations
  a fifth of the way into its first pass; from a fresh global route it had as many as the first.

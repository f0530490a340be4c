Q10d: the mended top to GDS, with clock branches moved by threshold swaps
=========================================================================

Q10d continues Q10c (``runs/top-q10-mended-rtl.rst``): the RTL of commit 35501be, the first
route of Q10, the routed repair without its clock steps and that repair's route with its threshold
swaps applied. From there it ran the timing ECO again, the electrical repair, its route, the
timing ECO once more and the final stage, to a GDS. The stages after Q10c's swaps ran with the
flow of commits 443fb55 to c999d65, except that the first timing ECO ran before the tie rule of
commit ffa4475 was added (that rule only acts where no swap raises the worst slack, which did not
stop that ECO). A rebuild by ``make`` runs the timing ECO once after the repair route, with clock
swaps; Q10d ran Q10c's swaps first and then the ECO with clock swaps on their result, so it is not
what a rebuild repeats exactly.

First timing ECO with clock swaps
---------------------------------

Q10c's worst path launched through the north-west branch at 966 ps and captured on the free
registers' tree at 682 ps (setup at SS, 5% derates). The timing ECO now also swaps the flavor of
clock buffers on the worst path's clock paths (``ECO_CLOCK_SWAPS``), which keeps every wire, so the
extraction that judges a swap stays true. On Q10c's routed repair with its swaps::

    eco: setup slack -22.6 ps before, -8.8 ps after 10 threshold swaps
    eco: hold slack -8.5 ps before, -6.0 ps after 2 threshold swaps; setup -8.8 ps

Five of the ten setup swaps were clock buffers taken to SLVT on the launch side
(``clkbuf_leaf_2_clk``, ``clock_tree_reach47``, ``clock_tree_reach126``, ``clkbuf_1_0_0_clk``,
``clkbuf_leaf_30_clock_north_west_out_regs``); the others were data cells. A first trial of the
same stage without the rule on the gap between neighbouring tiles' clocks was stopped after 9
minutes and its swaps were not applied; its first swaps were the same.

Read on the extraction of the database with these swaps applied, and with the constraints read
again, setup was -10.3 ps and hold -6.0 ps at FF. The port budgets count from the register clock
pin nearest the mean arrival, which the new clock arrivals moved, so the reading differs from the
ECO's by 1.5 ps. Both worst paths end at ``west_end.stream.ready_register``:

- setup, -10.3 ps: ``w_valid`` (446 ps after the clock at the reference pin
  ``preload_return.inverted_held[219]/CLK``, 904.8 ps at SS late) through five repeaters over
  280 um from the port at (0, 114) um to the logic at (211, 48) um, three fan-out buffers, and
  ``_77804_``, ``_77811_`` to D; the register's clock arrives at 807 ps (SS early), through the
  free registers' chain and five port-delay stages. The two clock paths share only
  ``clock_port_clk``.
- hold, -6.0 ps at FF: ``port_beats_left[1]`` through ``_77806_/B``, ``_77809_``, ``_77810_``,
  ``_77811_/B``. ``_77806_/B`` has 621 ps of setup slack, while the D pin has -10.3 ps through
  ``w_valid``, so a hold cell in front of D is barred and none of the path's swaps keeps setup.

Electrical repair and its route
-------------------------------

The electrical repair had crashed on Q10 and Q10c in ``eco_release`` at the resistance-aware end
of the incremental global route (``ORD-2018 Pin is not ITerm or BTerm or modITerm``, then signal
11 in OpenSTA), after hold cells had been inserted and taken back. A timing report placed just
before the legalisation read the design without trouble, and the same stage without
``-resistance_aware`` went through on Q10c's database. The electrical stage now ends its
incremental route without it (commit 443fb55). It also gives a hold miss whose endpoint has no
setup room a hold cell on the branch that carries it (commit 80a158e)::

    eco electrical: 11 drivers sized up; 1 pins still over: {west_end.read_data[474]$_DFF_P_/D}
    eco electrical: 9 hold cells in front of 93 endpoints under 1 ps and 1 branch pins on their
      paths: _77806_/B
    eco electrical: 20 new or resized cells (11 of them placed anew), 0 removed; 39 nets touched,
      74 others given new guides
    eco electrical: 1 nets guided again on M7 and the layer below: {net29404 (2 pins)}

Its route released 101 more nets at pins off their access points and went through in one attempt
at 14 threads in 1 h 10 min (1,493, 909, 877, 19, 1, 1 and 0 violations).

Second timing ECO and the final stage
-------------------------------------

::

    eco: setup slack -10.2 ps before, -2.3 ps after 5 threshold swaps
    eco: hold slack -5.3 ps before, -2.6 ps after 15 threshold swaps; setup -2.3 ps

With the branch hold cell in place, the first setup swap took ``clock_tree_port_delay26``, a
port-delay stage of the ready register's clock, to RVT (-10.2 to -4.3 ps). The others were a data
buffer, a hold cell and two north-west launch buffers to SLVT. The hold swaps were input buffers of
the west data and three ``port_beats_left`` registers to RVT, and clock buffers to SLVT on the
capture side, the last of them the clock port's own buffer ``clock_port_clk``. The final stage's
report (the flow's extraction) reads::

    finish report_wns  wns max -2.30
    finish report_tns  tns max -4.44

The GDS was merged from ``6_final.def`` with the tile's GDS. The stage databases were written with
ORFS's ``do-finish`` and ``do-gds`` targets, since with the checkout laid anew ``make finish``
would have started again from synthesis by the files' dates.

The west port window
--------------------

``w_valid`` into the ready register has the same path at both corners: at the start of the second
ECO it read -10.2 ps of setup at SS and +1.2 ps of hold at FF (``_77804_/B``). A data path or clock
change on it moves the FF delay by about half of what it moves the SS delay, so by this reasoning
(not checked path by path) setup plus twice hold, about -8 ps, stays negative whatever the swaps
do. The second ECO traded setup against hold on that window; which path holds its final -2.6 ps of
hold was not read. What is left is the cost of derates on two clock
paths of about 850 ps that share one buffer: the reference pin and the port registers are on
different branches. A layout that clocks the port registers and their reference pin from one
branch would take that pessimism away.

Sign-off
--------

``make handoff-top`` wrote the top's views; its constraint checks read 1,512 port delays on 378
ports in each mode, equal to the flow's session. ``signoff run signoff/akepa.toml -j 12`` on the
Q10d GDS then ended::

    FAIL  electrical   11 of 13 items passed, 304 s
            fail slew/func/FF: 7 pins over; worst _55825_/A 0.3237 ns (at most 0.32)
    FAIL  slack        33 of 36 items passed, 308 s
            fail setup/func/SS: -0.002299 ns (at least 0), east_end.preload_data_select[2]$_DFF_P_/QN
              to group_data[44]$_DFF_P_/D; 4 of 23992 endpoints miss, by 0.004771 ns in all
            fail hold/func/FF: -0.004163 ns (at least 0), w_data[90] to
              west_end.stream.entries[1][90]$_DFF_P_/D; 60 of 40556 endpoints miss, by 0.107 ns in all
    PASS  drc          3 of 3 items passed, 2041 s
    SIGNOFF FAIL akepa (not signed off): 29 passed; failed: slack, electrical; not applicable:
      frozen, antenna, faults

(hold/shift/FF and slew/shift/FF fail with the same figures.) Its figures: 258.91 mW, cell area
12,535 um2, 1,175,800 um of wire. Crossings (8 of 8), clocks (16 of 16, port skew included), lvs,
routing, ir, gatesim, mutants and the other checks passed. The two failed checks were put in
``signoff/pending`` after this run, which was not repeated whole; ``signoff run --only
slack,electrical`` then marked both open (``SIGNOFF PARTIAL``, ``open: slack, electrical``). The hand-off IR report read
0.940% on VDD and 1.072% on VSS against 2%, each SRAM marked as an estimate at 3 mW.

``make flat-timing`` with this run's SPEF passed: loop slack +96.9 ps setup at SS and +46.8 ps hold
at FF in every tile, and across the boundaries setup at SS +237.2 ps (tile7 into the top) or more
and hold at FF +7.8 ps (tile7 into the top) or more (``doc/loop_slack.rst``). The comparison of
the rebuilt tile views with flat timing, the clock report and the other project checks of
``make signoff-checks`` were not run on Q10d.

Layout picture: ``akepa-q10d-route.png``.

Q10e and Q10f: a second electrical round on Q10d, with net splits, and a last timing ECO
=========================================================================================

Q10e continues Q10d (``runs/top-q10d-clock-swaps.rst``) from its routed database after the second
timing ECO's swaps: the RTL of commit 35501be and the flow of commit 478019c (split nets, slew
target, hold margins) with e0f3ab9 (the hold pass passes over an endpoint that no swap mends).
Q10f is Q10e with one more timing ECO, by the flow of the commit that adds stages 5_16 and 5_17,
whose setup pass also passes over such endpoints. ``make`` runs the electrical round twice and
that last ECO once; a rebuild runs every ECO with these settings, and Q10d's earlier stages ran
without them, so a rebuild does not repeat Q10e and Q10f exactly.

What Q10d's sign-off left
-------------------------

Sign-off's reports on Q10d's GDS were read in sessions of one corner each, with its own libraries,
SPEF and constraints (the slew and path reports quoted here were written by those sessions):

- slew at FF, 7 pins over 320 ps: all loads of ``net18600``, which a BUFx10 (``place18601``)
  drives to 72 loads of the group-data multiplexers over 24 fF of wire. The far loads read 322 ps
  at FF and 107.9 ps of wire delay; the flow's extraction read 312.7 ps at ``_55825_/A``, 11 ps
  less. The timing ECO had taken six of those loads to SLVT, whose input capacitance is higher.
- setup at SS, -2.3 ps into ``group_data[44]``: ``load_slew36628`` (BUFx16f) drives 71 loads over
  28.9 fF of wire; its far load ``_55944_/C1`` read 233.9 ps of slew and 76.9 ps of wire.
- hold at FF, 60 west data inputs under zero, worst -4.2 ps (``w_data[90]`` into
  ``west_end.stream.entries[1][90]``), which has +32.5 ps of setup at SS: a hold cell in front of
  that register alone had room. The flow's extraction read -2.55 ps there. Sign-off chooses the
  port budgets' reference pin in each corner's session (``read_haul[2][9]/CLK`` at SS,
  ``west_end.column_exponents[17]/CLK`` at FF), the flow one pin over both corners
  (``preload_return.inverted_held[30]/CLK``), which puts the west data inputs' hold 1.6 to 1.7 ps
  apart.

Electrical round (5_12 to 5_15)
-------------------------------

The electrical repair now works to 308 ps (``ECO_SLEW_TARGET``), splits a net of 16 loads or more
that no driver size clears with a tenth to spare, splits the nets of setup paths under the margin
that reach a pin over more than 40 ps of wire, and gives endpoints under 4 ps of hold their hold
cells (``flow/akepa/split_nets.tcl``, ``flow/akepa/eco_electrical.tcl``)::

    eco electrical: 35 pins over their slew or capacitance limit
    eco electrical: 8 drivers sized up; 9 pins still over: _55648_/A _55825_/A ...
    eco electrical: 1 nets split for slew: {net18600 (eco_split_slew_137134)}
    eco split: net36627 around _56037_/C1 (73.4 ps of wire), endpoint group_data[30]$_DFF_P_/D
      4.9 to 43.0 ps, worst -2.1 to -2.1 ps, slew 177.5 ps
    eco electrical: 11 hold cells in front of 115 endpoints under 4 ps and 1 branch pins on their
      paths: _77803_/B1
    eco electrical: 21 new or resized cells (8 of them placed anew), 0 removed; 40 nets touched,
      87 others given new guides

Three attempts of this stage stopped before it wrote a database: a name lookup (the buffer that
``insert_buffer`` adds does not take the name given to it; the split now finds it as the driver of
its loads) and twice a segmentation fault in the timer's pin properties in the hold step after the
splits. A session of its own reproduced the fault at ``get_property is_clock`` on the port
``w_data[121]`` once a net had been split; the hold step's branch search now leaves out the path's
first point by its place instead.

Its route released 224 nets and went through in one attempt at 14 threads in 53 min 35 s of
detailed routing (1,577, 670, 630, 2 and 0 violations).

The timing ECO on it (5_14)::

    eco: setup slack -22.6 ps before, -1.9 ps after 2 threshold swaps
    eco: hold slack -2.5 ps before, -2.3 ps after 33 threshold swaps; setup -1.9 ps;
      8 endpoints passed over

The -22.6 ps was the setup split's new buffer, whose routed net read slower than its estimate; its
swap to SLVT took the worst path back to -2.0 ps. The hold swaps took west data input buffers to
slower flavors, down to the worst setup slack, which ``w_valid`` into the ready register held at
-1.9 ps with no swap that mends it. Read afterwards on a fresh extraction, the flow's worst paths
were all at the west port: setup -1.9 ps (``w_valid``) and -1.6 ps (``w_data[68]``,
``w_data[122]``, ``w_data[104]`` into ``entries[0]``), eleven endpoints under zero; hold at FF
-2.3 ps (``w_data[104]`` into ``entries[1][104]``, ``w_data[92]`` into ``entries[0][92]``),
sixteen under zero. No pin read over 300 ps of slew apart from those listed at Q10d.

The final stage ran through ORFS's ``do-finish`` and ``do-gds`` targets, as on Q10d.

Q10e's sign-off
---------------

``make handoff-top`` (its constraint checks: 1,512 port delays on 378 ports in each mode, equal to
the flow's session), then ``signoff run signoff/akepa.toml -j 12`` (05:27 to 06:12) on the Q10e
GDS, with Q10d's rows still in ``signoff/pending``::

    FAIL  electrical   11 of 14 items passed, 402 s
            fail slew/func/SS: 2 pins over; worst eco_hold_last_1637151/Y 0.3632 ns (at most 0.32),
              eco_hold_last_9437229/Y 0.3572 ns (at most 0.32)
            fail pending/slew/*/FF: nothing fails under the pending row
              akepa:electrical:slew/*/FF: remove the row
    OPEN  slack        33 of 36 items passed, 412 s
            fail setup/func/SS: -0.002062 ns (at least 0), w_valid to
              west_end.stream.ready_register$_SDFF_PP0_/D; 14 of 23992 endpoints miss, by 0.01493 ns
            fail hold/func/FF: -0.004582 ns (at least 0), w_data[92] to
              west_end.stream.entries[0][92]$_DFF_P_/D; 52 of 40556 endpoints miss, by 0.06909 ns
    PASS  drc          3 of 3 items passed, 2670 s
    SIGNOFF FAIL akepa (not signed off): 29 passed; failed: electrical; open: slack;
      not applicable: frozen, antenna, faults

The split took the FF slew of ``net18600``'s loads under the limit (no pin over 320 ps at FF), and
``group_data[44]`` is no longer among the setup misses. The two pins over at SS are new: hold cells
(HB1xp67, RVT) that the electrical repair put in front of the SRAM ``gradient_odd.macro``'s data
pins ``wd_in[2]`` and ``wd_in[39]`` were legalised at (782, 90) and (780, 88) um, about 49 um
from their pins, which lie inside the macro's outline; the repair's slew pass runs before its hold
cells are added and did not read them. Figures: 258.91 mW, cell area 12,537 um2, 1,175,689 um of
wire. The hand-off IR report read 0.940% on VDD and 1.072% on VSS against 2%.

Q10f: a last timing ECO (5_16, 5_17)
------------------------------------

The timing ECO now takes the driver of a pin over ``ECO_SLEW_TARGET`` to a faster flavor first,
a step at a time, and with ``ECO_PASS_OVER`` its setup pass goes on past a worst endpoint that no
swap mends, keeping the worst setup slack, each corner's worst hold slack and the count of hold
misses as they were; a hold swap may not add a setup miss (commit 4e58b36). On Q10e's routed
database with its swaps::

    eco: eco_hold_last_1637151 to HB1xp67_ASAP7_75t_L, 222.5 ps of slew
    eco: eco_hold_last_3037165 to HB1xp67_ASAP7_75t_L, 195.5 ps of slew
    eco: eco_hold_last_9437229 to HB1xp67_ASAP7_75t_L, 218.8 ps of slew
    eco: hold36746 to HB4xp67_ASAP7_75t_L, 189.6 ps of slew
    eco: setup slack -1.9 ps before, -1.9 ps after 13 threshold swaps; 3 endpoints passed over
    eco: hold slack -2.3 ps before, -2.3 ps after 18 threshold swaps; setup -1.9 ps;
      15 endpoints passed over

The nine setup swaps took the last hold cells in front of west data registers to SLVT (``w_data[68]``
into ``entries[0][68]``: -1.6 to +13.9 ps). Two earlier starts of this stage were stopped as it
changed (the second, without the slew swaps, after nine setup swaps); their swaps were not applied.

The west port window
--------------------

Sign-off's SS session on Q10d reported ``w_data[68]`` into ``west_end.stream.entries[0][68]``
(-0.1 ps) with the input delay counted from ``read_haul[2][9]/CLK`` (898.7 ps, late) and the
register's clock at 809.7 ps (early); the two clock paths share seven buffers, from
``clock_port_clk`` to ``clkbuf_leaf_2_clk``, and the report reads 0.0 ps of clock reconvergence
pessimism. At FF the reference pin was ``west_end.column_exponents[17]/CLK`` (502.1 ps, early)
and ``entries[1][90]`` was clocked at 603.3 ps (late). So the derates fall whole on both clock
paths, whatever they share, and the window between setup at SS and hold at FF on these registers
is a few picoseconds wide. Q10d's record names the clock port's buffer as the only shared cell,
which holds for the reference pin chosen then, not for the cause. The kit's hold cells
(HB1xp67 to HB4xp67) and the threshold swaps change the SS delay by two to three times what they
change at FF (for example HB4xp67 RVT, 124.3 ps at SS and 42.7 ps at FF on ``w_data[68]``'s path),
so each mend of one side costs the other; wire, whose delay is nearly equal at both corners, or a
cell shorter than HB1xp67 on each register's own branch was not tried.

Q10f's sign-off
---------------

The final stage ran through ``do-finish`` and ``do-gds``; its report (the flow's extraction, one
SPEF) reads ``wns max 0.00`` and ``tns max 0.00``. ``make handoff-top`` (constraint checks as on
Q10e), then ``signoff run signoff/akepa.toml -j 12`` (06:40 to 07:20) on the Q10f GDS::

    FAIL  electrical   13 of 14 items passed, 256 s
            fail pending/slew/*/FF: nothing fails under the pending row
              akepa:electrical:slew/*/FF: remove the row
    OPEN  slack        33 of 36 items passed, 267 s
            fail setup/func/SS: -0.002062 ns (at least 0), w_valid to
              west_end.stream.ready_register$_SDFF_PP0_/D; 5 of 23992 endpoints miss, by 0.004659 ns
            fail hold/func/FF: -0.004582 ns (at least 0), w_data[92] to
              west_end.stream.entries[0][92]$_DFF_P_/D; 39 of 40556 endpoints miss, by 0.0452 ns
    PASS  drc          3 of 3 items passed, 2363 s
    SIGNOFF FAIL akepa (not signed off): 29 passed; failed: electrical; open: slack;
      not applicable: frozen, antenna, faults

(hold/shift/FF fails with the same figures.) Every slew and capacitance item passed; the electrical
check failed only on the stale pending row, which was then removed, and the two slack rows were
given Q10f's figures. ``signoff run --only slack,electrical`` afterwards read electrical PASS and
slack OPEN (``SIGNOFF PARTIAL``); the whole run was not repeated, so the top would read
SIGNOFF OPEN, not PASS. Every miss is a west stream input: setup at ``w_valid`` and
``w_data[104]``, ``[118]``, ``[17]``, ``[119]`` into ``entries[0]``; hold at 39 ``w_data`` bits, 13
into ``entries[0]`` and 26 into ``entries[1]``. Figures: 258.91 mW, cell area 12,537 um2,
1,175,700 um of wire; crossings 8 of 8, clocks 16 of 16, lvs, routing, ir, gatesim and mutants
passed. The hand-off IR report passed (``IR REPORT PASS``).

Project checks on Q10f's final databases: ``make vt-share-final`` PASS (top SLVT 7.4% of 74,027
cells), ``make scan-shift-top SCAN_SHIFT_STAGE=final`` PASS (51,595 scan flops on the chains
measured), ``make operand-latency-top`` PASS (2 cycles a tile on 128 operands);
``make scan-shift-tile``, ``four-state-final`` (on Q10d's netlist), ``pin-order-check`` and
``pin-order-selftest`` passed earlier in the same session, and ``make ring-load`` failed on its
figure as listed (4,156 and 4,178 cycles per chunk). ``make flat-timing`` with the SPEF of this sign-off run
passed: loop slack +96.9 ps setup at SS and +46.8 ps hold at FF in every tile, across the
boundaries setup at SS +236.7 ps (tile7 into the top) or more and hold at FF +7.9 ps (tile7 into
the top) or more (``doc/loop_slack.rst``). The clock report, the layout self-test of flat timing
and the comparison of rebuilt tile views with flat timing were not run on Q10f.

Layout picture: ``akepa-q10f-route.png``.

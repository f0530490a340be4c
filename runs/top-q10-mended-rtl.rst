Q10: the top with the mended ring node and west stream
======================================================

Q10 is the first layout of the RTL of commit 35501be, in which the ring node drops a write that it
holds across a core reset and the west stream counts the beat that moves in the current cycle. It
is also the first route of the clock tree built for 60 ps of slew (commit b911120). It started from
an empty build folder on a new machine, after the tile had been built again (run T10).

Tile
----

T10 is the tile of commit 30461dd from an empty folder (the tile's RTL and flow are those of T9;
its views now read the SDC ahead of the parasitics). ``signoff run signoff/akepa_tile.toml -j 4``
gave ``SIGNOFF PASS akepa_tile: 29 passed`` with T9's figures: setup +5.6 ps, hold +2.0 ps, 20.053
mW, 26,642 cells at synthesis. The hand-off IR report read 0.525% on VDD and 0.609% on VSS against
1%, and the hand-off SDC check found 4,508 port delays on 1,127 ports equal to the flow's in both
modes.

Detailed placement
------------------

The first placement stopped::

    [INFO DPL-0005] Max displacement: +/- 500 sites horizontally, +/- 100 rows vertically.
    [INFO DPL-0035]  east_end.buffers\[2\].buffer.inverted_write_data\[225\]$_DFF_P_
    [ERROR DPL-0036] Detailed placement failed.

Global placement had left that SRAM write data flop at (680.9, 186.7) um, in the pin channel of an
east north SRAM, which has no rows, 66 um above the nearest row at the channel's mouth. The
legalizer's default search reaches 27 um. With ``-max_displacement {27 90}`` (commit 7146915) all
54,441 cells were legalized.

Clock tree, global and detailed route
-------------------------------------

================================= ===================================================
stage                             result
================================= ===================================================
clock tree                        11 min 41 s; tiles 5.8 ps from their target after
                                  10 delay stages
global route                      41 min 40 s, no overflow, 190 hold cells in front
                                  of 272 endpoints under 10 ps
detailed route (14 threads)       2 h 2 min, no violation, 1,175,363 um of wire
routed repair                     read setup -109.2 ps and hold -49.2 ps, left setup
                                  +1.5 ps and hold -9.3 ps at FF (110 hold cells)
repair route, attempt 1           stopped with DRT-1231 on
                                  ``east_end.buffer_read_data[655]/SE``
repair route, attempt 2           stopped with DRT-1231 on
                                  ``control.pending_table[8]/SE`` and ``[272]/SE``
================================= ===================================================

The detailed route shared the cores with the tile's sign-off for its first 25 minutes, so its time
is not comparable with Q9's 1 h 18 min. The routed repair leaves hold at FF 9.3 ps short, where
Q9's left +5.0 ps. The threshold swaps and the electrical repair that follow have not run yet.

Repair route and DRT-1231
-------------------------

The third attempt, with all three pins' nets released, stopped at the start of the third pass as
the first two had::

    [INFO DRT-0195] Start 2nd optimization iteration.
    [ERROR DRT-1231] Pin west_end.inverted_write_data\[238\]$_DFF_P_/D does not have access point
    [ERROR DRT-1231] Pin control.pending_table\[683\]$_DFF_P_/D does not have access point

Pin access in the repair route found the same classes and preferred access points for the failed
flops as the first route had. The cause lies in how a routing window collects its pins. From the
second pass on, a window takes a pin wherever one of the net's wire ends or vias inside the
window touches the pin's shapes, and then stops if none of the pin's access points lies inside
the window. SE, SI and D of SDFHx1 each have an M2 bar about 1 um long, two grid cells. Every pin
that stopped had an M2 wire end on that bar, either exactly on a grid line (``buffer_read_data[655]``:
wire end at x = 714.210 um, grid line at 714.210 um, access point at 714.213 um) or away from the
end of the bar that holds the access points. A window whose edge falls between the wire end and
the access point then holds the pin but none of its access points. Why the first route, whose
later passes read its pins in the same way, did not stop on these wires was not examined.

The repair route (``flow/eco_droute.tcl``) now runs pin access on the repaired placement first and
then reads every wire. A contact on a pin is kept when it is one of the pin's access points off
the grid lines; any other contact needs the pin's preferred access point in every grid cell that
holds it. A net with a contact that fails this loses its wires and is routed from its guides. On
Q10's repaired database a first version of this test, run apart from the flow, named 136 nets,
among them all five pins on which the three attempts had stopped (161 pins in all, 62 of them SE,
SI or D of SDFHx1 and the rest tile and SRAM pins on grid lines). In the flow it released 135
nets, beside the 665 that the repair had left without wires.

With that change (commit 76a851c) the repair route went through in 1 h 13 min at 14 threads. Its
passes left 5,430, 1,840, 1,629, 70, 9, 8, 8 and 0 violations.

Timing after the repair route
-----------------------------

The threshold swaps then read the flow's extraction of the routed repair::

    eco: setup slack -94.4 ps before, -74.5 ps after 2 threshold swaps
    eco: hold slack -62.2 ps before, -44.9 ps after 23 threshold swaps; setup -74.5 ps

The routed repair had read +1.5 ps and -9.3 ps for the same design, with its new cells read
without wire. The electrical repair that followed put 631 hold cells in front of 697 endpoints
under 1 ps, its placement check failed (DPL-0033), and the stage stopped::

    [ERROR DPL-0033] detailed placement checks failed.
    Error: eco_electrical.tcl, 161 basic_string: construction from null is not valid

The worst setup path runs from ``west_end.sequencer.staging_full[0]`` to
``west_end.sequencer.next_pairs_left[2]``. Its launch clock arrives at 991.8 ps through the north
west branch and three buffers added by the routed repair's clock step (``eco_clock_*``, 41 to 45
ps each with their input wires). Its capture clock arrives at 680.6 ps through the 33-stage delay
chain of the free registers' tree. A report on the flow's extraction after the swaps shows the
same split in the hold misses, led by ``descriptor_haul_valid[0]/SI`` (-39.7 ps) and the west
end's write data (-33 ps).

The first route's own worst path was a different one, from ``east_end.preload_data_select[2]``
to ``group_data[29]``, at -109.2 ps. Its launch clock arrives at 915.9 ps through the east end
branch and its 20 delay buffers, and its capture clock at 784.2 ps behind clock gate
``_79140__north``. The routed repair answered it with its skew step, which clocked that gate's
branch later by four buffers.

To see what moved, OpenSTA's clock arrival (``arrival_max_rise``) was read at the 16,220 register
clock pins of ``clk`` on the stage databases, with the same script each time. From the global
route to the detailed route the median changed by -1.3 ps, but the leaves of the free registers'
tree (``clkbuf_leaf_*_clk_regs``, behind a 33-stage chain of delay buffers) came 46 to 50 ps
earlier and those of gate ``_43929_`` 26 to 31 ps later. From the detailed route to the repair
route the median rose by 19 ps. The leaves behind ``_79140__north`` rose by 133 ps, and those
behind ``_43929_`` by 57 ps. Both the skew step and the clock step insert a buffer on a routed
clock net and then read the net that the buffer drives without wire, so the repair reads each
buffer's delay short by the wire behind it. It judged four buffers enough to bring the gate's
registers to -33.0 ps, and they moved the branch by 133 ps.

A probe outside the flow repeated the skew step on the first route's database, four BUFx4 after
``_79140__north`` at the gate's own location, as the repair places them before legalising. It read
the arrival at ``group_data[29]/CLK`` rising by 31, 5, 25 and 25 ps, 87 ps in all, and the slack
there going from -109.2 ps to -28.9 ps. The same arrival read 133 ps later after the repair route,
once the four buffers had been legalised into free sites and their nets routed. The repair's
reading of its own clock buffers is therefore short by about half, and it does not see where the
legaliser puts them.

A second routed repair (Q10b) started again from the first route's database, with the clock step
left out (``ECO_CLOCK_SLEW=1000`` on the command line). It read setup -26.7 ps and hold -20.9 ps at
its end, with its skew step again clocking ``_79140__north`` later by three buffers. It was not
routed, since its skew buffers are read the same way.

A third (Q10c) left out both clock steps (``ECO_CLOCK_SLEW=1000 ECO_SKEW_BUFFERS=0``). It read
the same -26.7 ps and -20.9 ps at its end, with 156 hold cells and 828 nets touched. Its repair
route released 135 nets at pins off their access points, went through in one attempt (6,481,
1,874, 1,654, 85, 17, 17 and 0 violations), and the threshold swaps then read the extraction::

    eco: setup slack -24.8 ps before, -22.6 ps after 2 threshold swaps
    eco: hold slack -20.8 ps before, -8.5 ps after 9 threshold swaps; setup -22.6 ps

Without clock buffers, the repair's own reading held within 2 ps through the route. The swaps
were then applied, and the electrical repair sized 11 drivers and put 6 hold cells in front of
113 endpoints under 1 ps, but it crashed while legalising them::

    [ERROR DPL-0033] detailed placement checks failed.
    Signal 11 received
     2# sta::dbNetwork::id(sta::Pin const*) const in /usr/local/bin/openroad.bin
     3# sta::Sdc::isLeafPinClock(sta::Pin const*) const in /usr/local/bin/openroad.bin

The same stage had stopped on Q10 with ``basic_string: construction from null is not valid`` at
the same call (``eco_release``), and it went through on Q9. The cause was not examined.

=================================== =================== ===================
repair                              repair's reading    after its route
=================================== =================== ===================
Q10, both clock steps               +1.5 / -9.3 ps      -94.4 / -62.2 ps
Q10c, no clock step                 -26.7 / -20.9 ps    -24.8 / -20.8 ps
=================================== =================== ===================

(setup at SS / hold, the flow's extraction, before the threshold swaps)

Next
----

The routed repair's two clock steps must read the wires behind the buffers that they insert
(for example with the global route's parasitics for the nets that they make), or be left out. The
free registers' branch, 46 to 50 ps earlier after the detailed route than at the global route,
needs balancing against routed wires. Q10c shows what the repair leaves without its clock steps:
-22.6 ps of setup and -8.5 ps of hold after the swaps.

Crossings
---------

Sign-off's crossings check needs a layout database, and Q10 has no final one. It was run once on
the detailed route's database (``5_3_fillcell.odb``) through a scratch copy of
``signoff/akepa.toml`` with only that path changed, which is not in the repository::

    PASS  crossings    8 of 8 items passed, 81 s

Its table lists ``control.core_blocked`` into ``control.core_in_reset_sync.stage1`` (``ring_clk``)
under ``synchroniser/control.core_blocked``, the entry of commit afd93ef.

What was not run
----------------

Nothing after the electrical repair ran for Q10 or Q10c: the repair route of the electrical repair, the
final stage, the GDS, the top's sign-off, the clock report, flat timing with its setup across the
tile boundaries, and the top's IR report and hand-off constraints. The clock arrival figures above
come from a script run outside the flow on the stage databases, which is not part of ``make``.

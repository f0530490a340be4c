Top: clock tree and pins by the data flow (P7 and P8)
=====================================================

P6's tree failed for three reasons, each read from its paths. The tree builder moves every clock
gate to the registers behind it after placement, so the enable nets were left long and
unbuffered:

::

  _87630_/Y (NOR2x1_ASAP7_75t_R)   79.5 fF  1183.1 ps slew
  _89224_/ENA (ICGx1_ASAP7_75t_R)           -1005.0   slack (VIOLATED)

The gate ``_89224_`` had been placed at x = 433 um beside its enable logic, and the tree put it
at x = 13 um beside its 128 registers. Second, the SRAM taps: a tap on a tree net within 120 um
of the SRAM hangs its wire on that net, and only the tree's last levels pass that close, so two
SRAMs came 200 ps behind their writers. Third, ``w_ready``: its whole cone, the ready register
and the port block register with its reset synchronizer, sat at x = 445 um, 440 um from the
pin.

P7 repeated the tree on P6's placement with two changes. ``flow/akepa/pre_tree_moves.tcl`` moves
each gate to the median of its registers before the tree, then repairs, and a first version
also set ``w_ready``'s cone beside its pin. The ready register's own next-state logic stayed
in the middle, and its input read -1,048.8 ps before repair and -350.8 ps after, so the cone
move was dropped. The SRAM taps were moved to the tried net's pin nearest to the SRAM; five of
the ten SRAMs still came 20 to 211 ps behind their writers (``gradient_even`` at 929.6 ps, its
writer at 718.8 ps). P7 was stopped in repair.

Two studies on P6's placement, outside the flow, settled the SRAM clocking. With the SRAMs left
on the builder's tree, nine came 17 to 129 ps behind their earliest writers at the slow corner.
With a feed of their own from the writer's clock path above its gate, started on a net early
enough and driven by a tap buffer with repeaters every 100 um, all ten led by 51 to 65 ps at the
slow corner, but two of them only by 3 ps and -5 ps at the fast one. The feed is now the SRAMs'
clock (``flow/akepa/clock_balance.tcl``), with the fast corner held to a 35 ps lead as well. The same study found the registers on port paths spread 90.5 ps from their
mean, against sign-off's 44.6 ps; ``flow/akepa/port_balance.tcl`` groups them by the gate or
leaf buffer that clocks them and moves each group towards the mean.

The cause of the misplaced west logic was the pins. ``rst_n`` and the ring pins stood at the
middle of the south edge, so the job and table registers settled there, and the west stream's
decay table and port control followed them over the 1,024-bit table copy. P8 puts those pins
at x = 200 um (``flow/akepa/pins.tcl``), with ``clk`` and the test pins still at the middle,
and repeats the flow from the floorplan.

========================================= ============ ==========================
figure                                    P6           P8
========================================= ============ ==========================
worst setup slack at placement            -92.3 ps     -99.2 ps
total negative slack at placement         -92.3 ps     -423.1 ps
worst endpoint at placement               ``w_ready``  ``control.registers.result[3]``
SRAMs ahead of their earliest writer      8 of 10      10 of 10 (65 to 107 ps)
port registers from their mean, slow      n/m          18.2 ps (fast 33.2 ps)
worst setup slack after the tree          -533.5 ps    -25.1 ps
total negative slack after the tree       -10,098 ps   -303.0 ps
worst hold slack after the tree           -134.2 ps    -25.1 ps
hold buffers                              16,691       4,313
========================================= ============ ==========================

Slack after the tree is from placement parasitics with propagated clocks, in a session of its
own with the functional constraints. P8's placement misses are the status word read from the
east stream's credits by the register block, now 800 um away at the west end (-99.2 ps), and four
east-stream counter bits (-44.8 ps and better). After the tree, repair cleared both; the worst
setup endpoint is a clock-gate enable (``_89341_/ENA``), and the worst hold endpoints are the
query exponents of the east end. Hold repair used the kit's hold buffers (HB1xp67 to HB4xp67),
which the platform bars everywhere with the other *xp* cells. It found 3,442 endpoints below
its 5 ps margin and stopped with the east-end endpoints above still failing (RSZ-0064).

P8's placement holds 60,749 cells, 90,295 um2 of cell area, 36.5% of the core, with 5.8% SLVT.

Global route
------------

P8's global route ended with no overflow after 16 rounds and 1,337,498 um of wire. Its first
rounds overflowed over tile 7 and in the east column, where the north and south state and
gradient SRAMs reach the east logic across the tile row; M7 is the only vertical layer over a
tile. With global-route parasitics, setup fell to -189.3 ps on 2,433 endpoints. The flow's repair
after global routing took 8 minutes on slew and 24 on timing, left setup at -113.4 ps (37
endpoints, the worst of them clock-gate enables) and then started on 1,286 hold endpoints
(-133.4 ps) at about 20 repairs a minute. It was stopped, and P8 was routed again from the
tree's own repair (``SKIP_INCREMENTAL_REPAIR``), which read -335.7 ps of setup and -99.8 ps of
hold with global-route parasitics and the flow's constraints. P8b, with the wide clock gates sized up, read
-120.1 ps on a clock-gate enable after the same repair, so the sizing gains nothing once the wires
are routed.

The worst hold path after global routing shows the cause:

::

  Startpoint: tile7 ...  Endpoint: drain_east[159]$_DFF_P_   Corner: fast
     3   55.7   11.7   15.6  441.7 ^ wire19119/Y (BUFx10_ASAP7_75t_SL)
    16   66.1   40.8  166.6  608.3 ^ wire19118/Y (BUFx24_ASAP7_75t_SL)
    28   22.1   19.9   72.4  680.7 ^ clkbuf_leaf_126_clk_regs/Y (BUFx12f_ASAP7_75t_L)
                             -99.8   slack (VIOLATED)

A branch of the register tree reaches the east column from x = 823 um through two long-wire
buffers that the tree builder added. Its last net spans 60 x 20 um and 16 loads, yet carries
66.1 fF and takes 166.6 ps at the fast corner, because the global route took it over M4 in 45
gcells around the crowded east logic. That branch arrives late at the east registers, which
breaks hold from tile 7 and setup into the clock gates it feeds. Not done: a clock route with
priority or a rule of its own in the east column, and room for it there.

Detailed route
--------------

P8's detailed route from the second global route ended clean after seven rounds and 1 h 59 min
at 8 threads (peak 25.9 GB), with 1,200,038 um of wire:

======== ===========
round    violations
======== ===========
0        26,666
1        3,158
2        1,702
3        68
4        2
5        2
6        0
======== ===========

The timing ECO that follows stopped before its first swap (STA-2201): at the top
``find_timing_paths -group_path_count 1`` returns one path for each of the three path groups,
where the tile has one. The stage now takes the worst of them; P8's database went on to the
finish without swaps.

A study outside the committed floorplan
---------------------------------------

P9w repeated P8 on a die 1,080 um wide, with the six state and gradient SRAMs moved 104 um east,
clear of the tile row, so that the east logic and the SRAM pin channels no longer sit above and
below tile 7. Placement read -195.3 ps (total -2,564.3 ps), led by the east stream's pair counter,
whose enable now crosses six long-wire buffers, at 33.0% utilization. After the tree it read
-29.5 ps of setup and -51.3 ps of hold, with the clock-gate enables met, and its global route had
no overflow after 11 rounds. With global-route parasitics and no repair it read -303.1 ps of setup
and -159.6 ps of hold, worse than P8, since the paths between the west and east ends grew by the
same 104 um. A wider die alone is therefore no cure. The pair counter's enable and the status read
from the east stream each want a register, and the east clock branch wants a route of its own.

Sign-off of the routed top
--------------------------

P8 went to GDS without the timing ECO and took its first whole sign-off run; ``drc``, ``lvs``
and ``crossings`` ran again in a second command once the GDS had been written and the ring
crossings listed. The project's own checks ran on the same layout.

======================================== =====================================================
check                                    P8
======================================== =====================================================
setup, SS                                -331.2 ps, 2,778 of 24,217 endpoints, in the east end
e_valid against its budget               -42.6 ps
hold, SS / TT / FF                       -57.4 / -76.6 / -106.3 ps (1,185 endpoints at FF)
port skew, SS                            104.5 ps against 44.6 ps (``control.east_request``)
clock-pin slew, TT                       288.3 ps against 60 ps, 131 of 16,783 pins
slew, SS                                 1,135 pins over, worst 871 ps against 320 ps
static IR drop                           332.5% (VSS), 313.8% (VDD) at clock buffers in the bands
cells (sign-off's count)                 54,161 against 48,000
equivalence, gate simulation, structure  pass
placement, macros, grid, power           pass
crossings, lvs                           pass (second command)
flat timing, loop setup                  +80.5 ps in all eight instances
flat timing, hold tile7 to top, FF       -131.7 ps
adjacent tile clock skew, SS             34.7 ps (tile3 to tile4)
scan shift, routed top                   41 chains, 51,825 flops, pass
four-state, routed netlists              pass
======================================== =====================================================

The setup, hold, slew, skew and flat-timing misses all sit in the east end, where the east
column's clock branch comes late, and at the boundary from tile 7 into it. The IR figure points at
cells in the 10 um bands beside the tile row that reach the grid only through a very high
resistance; that is not yet diagnosed. Sign-off also finds 4,110 of 16,780 registers whose next
state differs from the RTL in its own comparison, while its equivalence check proves the final
netlist equal to the synthesized one and the testbench passes on both netlists; that is not yet
diagnosed either. The adjacent-tile skew of 34.7 ps sits where the H-tree's two halves meet,
between tile 3 and tile 4.

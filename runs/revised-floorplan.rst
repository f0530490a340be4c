Revised floorplan: the tile at 62.208 x 105.03 um and the top at 816 x 204 um (T9, Q1 to Q3)
==============================================================================================

The first outline (976 x 256 um, 249,856 um2) put the SRAMs in rows along the whole north and south
edges, above and below a row of 100.656 x 64.8 um tiles. By the specification's definition its
utilization is 30.7% placed (P15's placement, ``scripts/check_floorplan.py``), against 52%. The
revised outline keeps the area of the tile and turns it upright, so that the SRAM groups sit at the
two ends of the die beside the tile row instead of above and below it (specification, Floorplan).

Tile (T9)
---------

The tile went from 100.656 x 64.8 um to 62.208 x 105.03 um at the same core area (6,177 um2,
57.6% of it synthesized cells). Its pins spread over the longer west and east edges; nothing else
in its flow changed. It ran from floorplan to GDS and through the whole sign-off:

::

   SIGNOFF PASS akepa_tile: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record
   figures: ... die_area_um2=6533.7 core_area_um2=6177.1 cell_area_um2=4452.8 ...
            setup_slack_ns=0.005554 hold_slack_ns=0.001977 ...

================================ ==================== ====================
tile                             T8 (100.656 x 64.8)  T9 (62.208 x 105.03)
================================ ==================== ====================
setup, sign-off (SS)             +5.2 ps              +5.6 ps
hold, sign-off                   +2.2 ps              +2.0 ps
cell area                        4,504 um2            4,453 um2
global-route usage               n/m                  34.4%, no overflow
detailed-route violations        0                    0
IR drop                          0.78%                0.61%
port registers' clock arrival    382 ps (slow)        399 ps (slow)
================================ ==================== ====================

The port registers' arrival is the mean over the tile's 560 port registers, read with the flow's
extraction of the routed tile. The top balances its own registers to it
(``TILE_CLOCK_INSERTION``), which had stayed at 334 ps from T7 although T8 read 382 ps.

.. image:: akepa_tile-t9-route.png

Top, first placement (Q1)
-------------------------

Q1 placed the top at the new outline with the tile's placed views (ideal clocks inside the tile).
The floorplan script put the tile row at x = 106.272 um, y = 51.84 um, with end columns of 14.69 and
14.94 um. By the specification's definition the placed top comes to 51.4%:

::

   utilization: 62,355 um2 of cells and tiles over 121,374 um2 (core 164,142 um2 less 42,768 um2
   of SRAM keep-outs)
   utilization 51.4% (placed), the target is 52.0% +- 2.0% at the placed stage

No cell lies in a pin channel, and every other floorplan and scan target was met. The layout after
global placement showed the east end's logic in its column, in the gap between the east SRAM rows
and in the north band beside tile 7; the west stream, the ring node and the job registers in the
south band west of the middle, near the ring pins; and the preload path along the north band.

The clock branch up each end column took 1,229 clock pins (west) and 1,637 (east) north of the row
off the register tree; the builder grew a tree under each. With the placed tile views the tiles'
clock-to-output carried no insertion delay, so the tree and global route were run again on views
of the tile after its tree (T9 at clock tree, 420 ps of insertion).

Global routing of Q1 did not converge. After 30 iterations it dropped the double spacing on the
net from tile 4's clock tap to its pin, after 30 more on tile 6's, and was stopped:

::

   [INFO GRT-0102] Start extra iteration 29/30
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clock_tree_tile4_tap_out
   ...
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clock_tree_tile6_tap_out

The top's M5 straps repeat every 5.4 um and the tiles every 67.392 um, so each tile's south pins
fall at a different place against the straps: tile 4's clock pin lay 0.28 um and tile 6's 0.06 um
from a strap, too close for a wire at double spacing. The same route without resistance awareness
converged with no overflow in under 10 iterations (3.5 min). In it 221 signal nets and 49 clock
nets crossed the tile row, all but one clock net through a channel between tiles
(``make row-crossings``; P15: 495 signal nets, 109 of them through an end column, and 27 clock
nets). Most of the clock nets were gated branches whose registers lie on both sides of the row,
and one was a level of the register tree whose branch point the builder had put on a tile and the
legalizer had moved north of the row.

Top with the routed tile's views (Q2)
-------------------------------------

Q2 placed the top again with the routed tile's views and the tiles' insertion at 399 ps, and
builds the register tree obstruction-aware. Placement read -280.6 ps (ideal clocks), on a chain
of the first preload converter whose 229 cells were spread from the south band to the north band,
x = 95 to 381 um, y = 4 to 168 um: the unit straddles the row, so its own wires cross it. Q2 went
no further, because its floorplan carried the strap pitch of Q1.

Top with aligned straps, M7 over the tiles and cloned clock gates (Q3)
----------------------------------------------------------------------

Q3 makes four changes, each from a cause above:

- The top's M5 straps repeat every 5.616 um, a twelfth of the tile pitch, at an offset that leaves
  every tile's M5 pins 0.35 um clear; the power grid script fails if a tile pin lies on a strap
  (seen on Q1's floorplan with the 5.4 um pitch: ``tile0/scan_out[0] at x = 115.02 um``).
- The nets from the tile taps to the tile clock pins, 3 um long, carry no spacing rule.
- The tile's abstract no longer blocks M7, where the tile has only its supply straps, so that the
  top can cross the row on M7 over the tiles.
- A clock gate whose registers lie on both sides of the row is cloned, and the clone clocks the
  registers north of it (8 gates on Q2's placement).

Q3 placed at -90.5 ps (ideal clocks, on ``w_ready``; TNS -118.3 ps against Q2's -4,791.8 ps). At the
clock tree 8 gates were cloned and 1,190 and 1,646 clock pins went on the branches. The tree did
not balance:

::

   [INFO CTS-0033] Balancing latency for clock clk
   [INFO CTS-0036]  inserted 358 delay buffers
   [INFO RSZ-0046] Found 6759 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -314.639 | -214122.422 | preload_haul[0][127]$_DFF_P_/D
       final |     229 |      16 |            0 |    +0.9% | -155.749 |   -8620.417 | east_end.pair_exponents[61]$_DFF_P_/D

The builder balanced its subtrees by putting 29 delay buffers (about 320 ps at the fast corner) at
the root of the free register tree, to match the gated trees; gated registers whose own branch
stayed short are then clocked 440 ps ahead of free registers beside them. The worst hold path runs
from ``east_end.buffers[1].buffer.inverted_write_data[509]`` (behind gate ``_79468_``, clocked at
450 ps at the fast corner) to ``east_end.pair_exponents[62]`` (free, 892 ps). One delay stage of
the project's gate balance sat in front of ``_79468_``; the rest of the lead was left. P15's tree
had 169 delay buffers and left hold at -48.3 ps after the same repair. A level of the free tree
(``clkbuf_2_3_0_clk_regs`` to ``clkbuf_3_7_0_clk_regs``) still carries 280 ps of slew at the fast
corner from a long wire, although the builder kept its buffers off the tiles.

Global routing of Q3 converged with no overflow at its 13th extra iteration, resistance-aware,
and the own repair after it (``flow/akepa/grt_repair.tcl``) ended at:

::

   worst slack max -30.4
   worst slack min -66.5
   tns max -714.8

========================================= ============== ============
global route                              Q1             Q3
========================================= ============== ============
overflow                                  not converged  0
setup (global-route parasitics, SS)       n/m            -30.4 ps
hold (FF)                                 n/m            -66.5 ps
signal nets across the row: channel       221 (1)        227
signal nets across the row: end column    0 (1)          0
clock nets across the row                 49 (1)         4
M7 usage                                  2.8% (1)       4.6%
========================================= ============== ============

(1) From the route without resistance awareness, since Q1's own route was stopped.

No net crossed the row on M7 over a tile, although the tiles' abstract no longer blocks M7 there:
the router took every crossing through a channel. Of the four clock nets that still cross, two
are levels of the free register tree (``clknet_2_1_0_clk_regs`` and ``clknet_2_3_0_clk_regs``),
one a gated branch (``clknet_0__44102_``) and one a net of the repair (``net21147``). Setup is within 5% of the period; hold at -66.5 ps
is the tree's imbalance above, and detailed routing was not started on it.

.. image:: akepa-q3-grt.png

Branches for the end groups (Q4)
--------------------------------

The clock arrivals of Q3's tree, read by register and place at the slow corner with placement
parasitics, showed where the skew came from: free registers beside the west SRAM group (x under
100 um) at a mean of 1,180 ps and beside the east group (600 to 700 um) at 1,095 ps, against 860
to 920 ps in the bands near the middle. The builder reached the end groups over the longest
levels of one tree. Q4 takes Q3's placement and gives the 458 clock pins beside the west SRAM
group and the 331 beside the east group a branch of their own, rooted at the middle of their
pins, as the north band has (``flow/akepa/clock_tree.tcl``).

========================================= ============ ============
clock tree, placement parasitics          Q3           Q4
========================================= ============ ============
delay buffers from the builder            358          437
latest register clock (SS)                1,270 ps     961 ps
setup after repair                        -99.6 ps     +5.4 ps
hold endpoints before repair (10 ps)      6,759        6,252
hold before repair (FF)                   -314.6 ps    -146.4 ps
hold after repair (FF)                    -155.7 ps    -61.4 ps
========================================= ============ ============

Q4's global route converged with no overflow at its 16th extra iteration. After the own repair
setup is met (+9.9 ps, TNS 0) and hold misses on 40 endpoints at the fast corner (TNS -999.3 ps),
read again from the saved database with global-route parasitics:

::

   west_end.stream.scale[2].multiplier.significand_product[7]$_DFF_P_/SI   -136.22
   west_checkpoint_data[41]$_DFF_P_/D                                      -107.46
   west_end.stream.scale[0].multiplier.significand_product[13]$_DFF_P_/D    -56.85
   ...
   east_end.pair_exponents[38]$_DFF_P_/D                                     -6.66

The west stream's scale multipliers are clocked from leaf buffers of the free register tree whose
input nets run 112 um from their driver (``clkbuf_2_0__f_clk_regs`` at x = 241 um to
``clkbuf_leaf_0_clk_regs`` at x = 115 um), so the leaf comes 264 ps after its input at the fast
corner on placement parasitics, and later once routed. This is the class the clock report found on
P15e (278 ps at the input of the same leaf). One net crosses the tile row in the clock tree, a
gated branch (``clknet_0__44102_``), and 227 signal nets do, all through channels.

Q4 was started into detailed routing, the threshold swaps, finish, GDS and a whole sign-off run
outside this record (its results are not part of it), to give the next round a routed database at
this outline.

Repeaters on long nets of the register tree (Q5)
------------------------------------------------

A first try buffered the tree's wires every 60 um through the builder (``-distance_between_buffers
60``): setup after the tree's repair came to +15.1 ps and hold to -69.0 ps, and the leaf above was
as slow as before (263.7 ps at the fast corner), because the option does not reach that level. It
was dropped before global routing. Q5 instead gives every net of the register tree whose sinks lie
more than 60 um from its driver a repeater among those far sinks (``CLOCK_MAX_REACH``,
``flow/akepa/clock_balance.tcl``), ahead of the gate and tile balance: 65 nets, on Q4's placement.

========================================= ============ ============
clock tree, placement parasitics          Q4           Q5
========================================= ============ ============
repeaters on long tree nets               0            65
gates delayed by the gate balance         73           43
hold before repair (FF)                   -146.4 ps    -179.6 ps
hold after repair (FF)                    -61.4 ps     -16.1 ps
hold TNS after repair                     -1,122.7 ps  -810.9 ps
setup after repair                        +5.4 ps      -27.5 ps
========================================= ============ ============

The setup miss after Q5's tree is on one clock gate's enable (``_79533_/ENA``), which its earlier
clock now leaves short.

Q5's global route converged with no overflow. After the own repair setup is met (+12.2 ps, TNS
0) and hold misses at the fast corner by at most 25.3 ps, TNS -1,180.4 ps, read again from the
database with global-route parasitics; the hold repair stopped at its 450-iteration limit with 133
buffers (RSZ-0064). The worst endpoint is ``east_end.pair_exponents[32]`` (-25.3 ps, setup slack
+87.8 ps), and most of the rest are the west stream's input queue, ``entries[1][*]`` and
``entries[0][*]`` from ``w_data`` (-11.9 to -16.1 ps, setup slack +126 ps), whose port budget
counts from a register clock of the north-west branch while the queue is clocked from the west
end branch, 75 ps later at the fast corner. One clock net and 227 signal nets cross the row, all
through channels.

A first reading of Q5's global route (setup +14.2 ps, hold -56.0 ps, TNS -1,119.4 ps, worst in
the west stream's scale multipliers) was taken from a database that did not come from Q5's clock
tree: it held none of the 65 repeaters and 104 gate delay stages against Q5's 43, since a second
global route had run in the same build folder. The figures here are from the global route run
again from Q5's clock tree database.

============================ ============== ============== ==============
global route                 Q3             Q4             Q5
============================ ============== ============== ==============
overflow                     0              0              0
setup (SS)                   -30.4 ps       +9.9 ps        +12.2 ps
hold (FF)                    -66.5 ps       -136.2 ps      -25.3 ps
hold TNS (FF)                n/m            -999.3 ps      -1,180.4 ps
clock nets across the row    4              1              1
============================ ============== ============== ==============

.. image:: akepa-q5-grt.png

What is left before detailed routing at this outline: the hold misses in the west stream's input
queue and the east end's pair exponents, which the repair after global routing did not clear
within its iterations; units
that straddle the row (the first preload converter in Q2); and M7 over the tiles, open but unused.
Q4 was started into detailed routing outside this record; Q5 is the better start for the next detailed route.

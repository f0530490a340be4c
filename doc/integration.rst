Akepa-LAB integration notes
===========================

``akepa`` is a hard block of 816 x 204 um for the chip's top, one beside each of the 32 chunk
matrix engines. It takes operands and checkpoints on its west edge, delivers both states to the
matrix engine on its east edge and is controlled over a daisy-chained register ring on its south
edge. The block holds eight hardened tiles (``akepa_tile``, 62.208 x 105.03 um) and ten
256x256 SRAMs. This note gives what the chip's integrator needs; function and timing are in the
specification (Akepa-LAB specification) and the ports and registers in the interface document
(Akepa-LAB interface).

Views
-----

``make handoff`` writes the views of each level into ``build/handoff/<level>/`` from its final
database. The IR report comes from the level's sign-off run, so ``make signoff`` writes it after
that run (``make handoff-ir``). The views are not kept in the repository.

=============== ===================================================================================
view            contents
=============== ===================================================================================
GDS             the merged layout; the SRAM cells are empty, because the SRAM model has no layout
LEF             abstract: pins, supply straps and obstructions (the tile's blocks every layer to M6
                and leaves M7 open between its straps; the top's blocks M1 to M9 over its outline)
Liberty         slow (SS, 0.63 V, 100 C), typical and fast corners, each written in a session of its
                own
netlist         the final Verilog netlist
SPEF            the flow's extraction; ASAP7 has one set of extraction rules, so one file serves
                every corner
SDC             one file for each mode, ``func`` and ``shift``, with every port delay resolved on
                the final database (see below)
IR report       ``<level>.ir.rpt``: sign-off's static drop on VDD and VSS with its limit, and the
                power and drop of each SRAM, every SRAM figure marked as an estimate (3 mW an
                SRAM, see Supply)
pin order       ``signoff/pins/<level>.csv`` (committed, written by ``make pin-order``): port,
                direction, side, layer, position and track of every signal pin
=============== ===================================================================================

The flow's constraints place each port delay against the register clock pin nearest the mean
clock arrival on the built tree, which sign-off's ``at_mean_arrival`` finds while the
constraints are read. The hand-off SDC is written by ``write_sdc`` from a session on the final
database with its extracted parasitics, at the slow and fast corners, so each delay names that
pin with ``-reference_pin`` and the file loads with the hand-off netlist alone. The hand-off
target reads each file back in ``sta`` with the hand-off netlist and the kit's Liberty, and fails
unless every input and output delay equals the one that the flow's constraints set in the
writing session (Akepa-LAB project checks, Hand-off constraints).

Abutment
--------

The streams sit at mid-height, between the north and south rows of each SRAM group, on M4, one
pin on every fourth track (0.192 um). From south to north the west edge holds ``w_data[0]`` to
``w_data[127]``, ``w_ready`` and ``w_valid`` at y = 89.628 um to 114.396 um, and the east edge holds
``e_data[0]`` to ``e_data[127]``, ``e_ready`` and ``e_valid`` on exactly the same tracks (track 1,867
to 2,383 of M4). A matrix engine that abuts the east edge with its pins on the same M4 tracks at
the same heights connects by straight M4 wires, without touching the block's pins: ``e_data[k]``
meets its ``data[k]`` at the same y, and so on. A neighbour placed at another height must move by a
multiple of 0.048 um (the M4 pitch) to stay on track. The figures are those of the placed top
(run Q3) and are the same in the pin order file written from the final database of run Q6
(``signoff/pins/akepa.csv``), which the final database of run Q8 reproduces.

The pins are 0.2 um deep from the die edge and 0.024 um wide.

Port timing
-----------

The constraints budget each interface as follows, at every corner, with 27 ps of setup
uncertainty and 8 ps of hold uncertainty.

=============================== ================== ==================================================
ports                           budget outside     reason
=============================== ================== ==================================================
``w_valid``, ``w_data``          446 ps in          the fabric that drives the west stream is far away
``w_ready``                      446 ps out         the same
``e_ready``                      357 ps in          the matrix engine abuts
``e_valid``, ``e_data``          357 ps out         the same
ring inputs and outputs          8,000 ps           40% of the ring period
``rst_n``, ``ring_rst_n``        asynchronous       each enters through its own synchronizer
=============================== ================== ==================================================

Each of ``w_valid`` and the ``w_data`` bits goes straight into a register of its own. ``w_ready``
is chosen between two registers by the registered ``w_valid`` and gated by the port block, so it
leaves through a mux and an AND.

Every input is driven by a BUFx4 and every output loads 5 fF in the constraints. The SRAM has a
typical Liberty view only, so the top times the paths to and from its ten SRAMs at the slow and
fast corners with that view derated by 10% each way, and its setup and hold figures on those paths
are estimates.

Clocks and resets
-----------------

============== ============ ============================================================================
port           value        note
============== ============ ============================================================================
``clk``        1.12 GHz     enters at the middle of the south edge; the block balances its own tree and
                            the tiles' pins
``ring_clk``   50 MHz       asynchronous to ``clk``
``rst_n``      active low   at least 4 ``clk`` cycles, with the clock running
``ring_rst_n`` active low   at least 4 ``ring_clk`` cycles, with the clock running
============== ============ ============================================================================

At power-up both resets are applied together, and ``rst_n`` is released no earlier than
``ring_rst_n``. Afterwards either can be applied alone. ``rst_n`` alone clears every job, queue and
buffer pointer but keeps the pending set, and the ring node answers with *core in reset*
meanwhile. ``ring_rst_n`` alone drops the packet in flight at the ring node. No port accepts a
transfer while the logic behind it is in reset (specification, Resets).

Register ring
-------------

``ring_out_valid`` and ``ring_out_data`` of one engine drive ``ring_in_valid`` and
``ring_in_data`` of the next, 32 engines in a chain on one ``ring_clk``. A new decay table costs
81 ring cycles per engine, so 2,592 ring cycles for the whole ring, and heads must last at least
20 chunks for those writes to overlap the head before. With the other 31 engines' packets on the
ring, three heads of 20 chunks come to 4,156 cycles per chunk against the block's 3,600, and
the target holds from heads of 46 chunks (new tables) and 8 chunks (stored table)
(specification, Ring load across 32 engines).

Supply
------

The supply pins are the block's M9 straps, VDD and VSS, 1.6 um wide every 21.6 um; M8 straps run
across them every 10.8 um. The chip's grid connects on M9. The static IR drop budget is 3% per
rail, shared as 1.0% inside a tile and 2.0% in the top, with each SRAM taken at 3 mW, an estimate,
because the SRAM model has no power view. The chip's own drop down to the block's M9 is not in
that budget. Sign-off's static analysis, with every SRAM at 3 mW and so an estimate, reads 0.61%
in the tile (run T9) and 0.94% on VDD and 1.07% on VSS in the top at this outline (runs Q6 to Q8).
The hand-off IR report of each level carries the figures of its own sign-off run for each rail,
with the drop at each SRAM's supply pins.

Sign-off's power figure for the top is 258.8 mW at the typical corner (runs Q6 to Q8), with the activity
of the testbench's sustained workload run (``test=workload``, clk at 892 ps, ring clock at 20 ns):
222.8 mW in the macros (the eight tiles and the ten SRAMs at their 3 mW estimate), 51.9 mW
internal, 15.0 mW switching and 1.4 mW leakage in the top's own cells, 13.6 mW of it in the clock
network.

Test
----

In ``shift`` mode (``scan_en`` and ``test_mode`` at 1) both clocks run at 100 MHz and the 41
chains shift: chains 0 to 31 are the tiles' (four each, ``4k + c`` for chain ``c`` of tile ``k``),
32 to 39 the top's core logic and 40 the ring node. ``test_mode`` opens every clock gate. The 14
flip-flops of the block's synchronizers are not scanned. The scan pins sit on the south edge near
the middle.

What is not signed off
----------------------

The tile is signed off at its final shape (run T9), also under sign-off's release bars. The top at
the outline above is run Q8, which gives SIGNOFF PASS, also under the release bars. Q8 meets setup (+4.5 ps at SS) and hold (+0.36 ps at
FF) with sign-off's extraction, figures that are estimates on the paths to and from the SRAMs; the thinnest margin is hold at the fast corner on one direct
register-to-register path in the west stream. One net of the top crosses tile2 on M7 between the
tile's straps (net20383, 109.8 um), where the tile's abstract leaves M7 open. The block's own
LEF obstructs every layer from M1 to M9 over its whole outline, so no chip-level wire passes over
it.

The project's own clock report finds 175 clock tree pins over 60 ps of slew at the typical
corner, inside the tree where sign-off does not judge slew; every register clock pin meets
sign-off's clock slew check. ``make signoff`` has not been run from a clean checkout, and its
routed repair is not the one that built Q8 (Akepa-LAB release notes, How the signed databases
were built). Every open item stands in ``signoff/pending`` with its figure.

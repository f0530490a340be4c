Top at the revised outline: the routed repair without a second full route (Q6)
===============================================================================

Q6 is Q5's clock tree taken through the committed global route with its hold cells
(``top-q5-route.rst``), then detailed-routed and repaired on the routed database. The flow is that
of commit 6208116, and of the following commit for the repair's second detailed route.

Why the repair's detailed route diverged
----------------------------------------

The routed repair of P15e and of Q5 was followed by a detailed route that started with hundreds
of thousands of violations when every untouched net kept its wires, and with eight times the
first route's count when only the guides were kept. The cause is in the repair's own session:
it ran ``extract_parasitics`` on the database that it later wrote, and the extractor rewrites
every wire that it reads. Q5's routed database and its repaired copy, both written as DEF:

============================== ===================== =====================
Q5                             ``5_route.odb``       ``5_6_eco.odb``
============================== ===================== =====================
lines in the NETS section      1,914,059             417,332
patches (``RECT``) on wires    143,522               0
============================== ===================== =====================

Every one of the router's patches was gone, so each via landing and line end that needed one
broke a rule again. Given to the detailed router in new sessions and stopped a tenth of the way
into the first pass:

============================================================ ==================================
database                                                     violations at 10% (20%) of pass 0
============================================================ ==================================
Q5's route as routed, nothing changed                        202 (415)
Q5 repaired, extraction in the same session, wires kept      507,588
Q5 repaired, extraction in a session of its own, wires kept  494 (809)
Q5's first detailed route, from the global route             2,658 (3,788)
============================================================ ==================================

The last try went on to 2,187 violations at 40% of its first pass (26 min at 4 threads), where it
was stopped to leave memory for Q6's route. P15e's repair ran the same in-session extraction
before its 290,269 violations; that database was not written out again, so the match is by
script, not by measurement.

The extraction now runs in its own step (``flow/eco_extract.tcl``, 1 min), whose SPEF the repair
reads; the repair removes the wires of the nets that it touched and keeps every other wire, and
``flow/eco_droute.tcl`` routes from them without a new global route. The threshold swaps already
kept their extraction out of the saved database.

Detailed route
--------------

Q6's detailed route took 2 h 33 min at 8 threads (peak 25.6 GB) and ended with no violation
after its eighth pass (22,511, 5,009, 4,337, 354, 50, 43, 43, 0), with 1,187,793 um of wire and
918,522 vias. The flow's extraction reads setup -71.4 ps and hold -48.5 ps at FF (-7.0 ps at SS),
against +12.1 ps and -18.6 ps at global route.

Routed repair
-------------

::

    eco repair: setup -71.4 ps, hold -48.5 ps (slow -7.0, fast -48.5)
    eco repair: 15 clock drivers sized up, 20 clock pins given a buffer; 0 pins over after
    eco repair: 31 nets across the tile row given a buffer at the far mouth of their channel
    eco repair: 31 hold cells in front of top registers fed from a tile
    eco repair: 3 gated branches clocked later, 3 buffers
    eco repair: setup 5.1 ps, hold -11.7 ps (slow 5.1, fast -11.7)
    eco repair: 193 hold cells in front of 193 endpoints that the repair left under 5 ps
    eco repair: setup 5.1 ps, hold 4.8 ps (slow 5.1, fast 4.8)
    eco repair: 572 new or resized cells (34 of them placed anew), 0 removed; 1036 nets touched, 0 others given new guides

The repair reads the cells that it adds without wire. Its extraction step took 1 min and the
repair 4 min.

The repair's detailed route
---------------------------

From the kept wires the router counted 513 and 865 violations at a tenth and a fifth of its first
pass and 4,893 at its end (the first route: 22,511), 1,872 after the second pass and 1,783 at 90%
of the third, about 1 h 30 min into the stage at 8 threads (peak 24.0 GB). There it stopped::

    [ERROR DRT-1231] Pin east_end.east.queue\[1\]\[50\]$_DFF_P_/SE does not have access point

The pin's instance and its scan enable net (``net20027``, 61 pins) were not touched by the
repair, and no new cell stands within 2 um of it. Pin access run alone on the repaired database
found an access point on every pin, this one included, so the pin lost its access inside the
detailed route. ``flow/eco_droute.tcl`` now removes the wires of the nets on the pins listed in
``ECO_ROUTE_RELEASE_PINS`` (this one), which are then routed from their guides.

Started again from the same repaired database, the stage ended with no violation after 2 h 15 min
at 8 threads (4,898, 1,880, 1,681, 43, 16, 17, 12, 12 and 0 at the end of each pass). The
threshold swaps that follow read the routed repair with the flow's extraction::

    eco: setup slack -38.3 ps before, 5.1 ps after 12 threshold swaps
    eco: hold slack -2.8 ps before, -1.5 ps after 1 threshold swaps; setup 5.1 ps
    eco: 13 threshold swaps applied

So the repair's +5.1 ps of setup, read with its own cells unwired, came out at -38.3 ps once they
were routed, and the swaps recovered it.

Not done
--------

Q6's finish, GDS and sign-off had not run when this record was written, so the sign-off figures
of the outline are still Q5n's (``top-q5-route.rst``). Why the router lost the pin's access point
is not known.

Top: first synthesis and placement (P1)
=======================================

P1 took ``akepa`` through synthesis, floorplan, scan and placement with the tile's abstract from
T2. The floorplan and scan targets were met: the 976 x 256 um outline, the tiles in one row with
5.18 um channels, the ten SRAMs in R0 and MY along the north and south edges with 12 um pin
channels, eight core chains of 2,124 flops and one ring chain of 319.

.. image:: akepa-p1-place.png

The picture shows cell density in blue, the SRAMs in grey and the tiles in orange. Logic of the
west and east ends was pulled into the middle of the SRAM bands, away from its SRAMs and ports.

Size
----

Synthesis gave 63,242 cells, against 16,000 planned and a limit of 48,000 (1.5 times the
specification's 32,000). A per-unit synthesis outside the flow (same adder map) split it as
follows:

========================== ======= ======
unit                       cells   flops
========================== ======= ======
west end                   24,412  5,166
east end                   24,068  6,717
checkpoint buffer          3,721   2,177
control (ring, registers)  2,862   1,467
preload return             1,281   698
========================== ======= ======

About 17,300 of the top's cells are flip-flops: the 512-bit buffer ports (SRAM write and read
registers, row segment queues), the long-haul pipelines, the two copies of the decay table and the
checkpoint assembly. The plan's estimate counted none of these widths. With an area-oriented
mapping (no Kogge-Stone adders) the two ends come to 22,168 and 23,237 cells, so the mapping is not
the cause.

Timing
------

With ``scan_en`` free, as the flow runs, the worst paths were the scan enables of 17,000 flops
(-798 ps). With functional constraints the worst slack was -693.7 ps and 1,272 endpoints were
below -45 ps:

=================================================== ==========
group                                               endpoints
=================================================== ==========
east-end buffers (exponent tables, drain data)      812
preload converters, multiply stage (-516 ps)        179
west stream decay scaling (-660 ps)                 128
drain normalizers, leading-one stage (-135 ps)      33
wide counters (beats and pairs left, queue state)   about 70
w_valid to the west stream's ready register         1 (-693.7 ps)
=================================================== ==========

The ``w_valid`` path crosses five buffers before it reaches logic: the west stream's port logic
was placed far from its pins.

Fixes that followed: RTL pipelining of each group above, and placement regions that hold each
end's logic beside its SRAMs and ports.

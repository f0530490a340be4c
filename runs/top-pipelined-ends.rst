Top: both ends pipelined (P2)
=============================

P2 repeats P1's flow from a clean build folder on the RTL after the pipelining of both ends
(records of the causes in ``top-first-placement.rst``), with the tile rebuilt from the same
commit. The floorplan and scan targets were met again.

.. image:: akepa-p2-place.png

========================================== ============ ============
figure                                     P1           P2
========================================== ============ ============
cells at synthesis                         63,242       63,361
worst setup slack (functional)             -693.7 ps    -375.4 ps
total negative slack                       -275,907 ps  -47,334 ps
endpoints below -45 ps                     1,272        237
east-end endpoints below -45 ps            812          0
SLVT share, placed                         6.0%         5.4%
========================================== ============ ============

The remaining endpoints below -45 ps:

::

  tile7/scan_in[3] (akepa_tile)         339.17  714.60 -375.43 (VIOLATED)
  west_end.column_address[6]$_SDFFE_PP0P_/D  835.91 1185.63 -349.73 (VIOLATED)
  _100840_/ENA (ICGx1_ASAP7_75t_R)      810.67 1102.29 -291.63 (VIOLATED)

================================================ ==========
group                                            endpoints
================================================ ==========
west stream decay scaling, multiply stage        75
preload converters                               56
scan inputs and outputs of the tiles and top     37
staging column address and exponent selects      18
sequencer counters and clock-gate enables        about 50
================================================ ==========

The scan paths are timed in functional mode because ASAP7's scan flops carry no condition on
their scan-data arcs; they reach only scan-data pins that ``scan_en`` deselects there. The
west-end paths are placement-dominated: the picture shows the west end's logic spread from its
column into the SRAM bands toward the tile row. A trial with inclusive placement regions for each
end (run R1, on RTL taken while the pipelining was under way, picture ``akepa-r1-regions.png``)
pushed the groups against the region edges, so the regions were dropped and the
fix is left to the next run: registers duplicated at the SRAM pins, the scale multiplier's clamped
operands kept beside it, and a constraint decision for the scan data paths.

Tile: clock tree stopped by hold repair on scan inputs (T3)
===========================================================

T3 took the T2 configuration on from placement through the clock tree, to learn the run time and
the state after the tree. The clock tree step stopped:

::

  final |       0 |    5866 |            0 |   +10.1% | -66.432 | -12043.993 | row_west[4]$_DFF_P_/SI
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.
  [INFO RSZ-0032] Inserted 5866 hold buffers.
  [ERROR RSZ-0060] Max buffer count reached.

The remaining hold misses are on the scan inputs (SI) of scan flops, whose chains run straight
from one flop's output to the next flop's SI. The flow's constraints leave ``scan_en`` free, so
that shift paths get hold repair, and these paths then carry the skew between gated and ungated
branches of the tree at the fast corner. The chains were stitched by location without regard to
clock gates.

Not done yet: ordering each chain by clock gate (or adding lockup latches where a chain crosses
from a gated branch), and judging hold repair in the shift mode's own constraints. No routing was
attempted.

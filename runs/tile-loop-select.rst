Tile: the accumulator loop's select (T1, T2)
============================================

T1 was the first synthesis and placement of ``akepa_tile`` on its 58% floorplan. It placed with a
worst slack of -14.6 ps. The worst path ran from a group's ``first`` register into the
accumulators of all four lanes of the group:

::

  group[1].first_term$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)        72.8
  place3666/Y (BUFx10_ASAP7_75t_L)   fanout 61                 158.1
  place3664/Y (BUFx3_ASAP7_75t_L)    fanout 20                 294.6
  ...
  group[1].lane[0].mac.accumulator[6]$_DFF_P_/D                848.0
  slack (VIOLATED)                                             -14.6

One register per group of four lanes fed the preload select of 160 accumulator bits, and its
buffer tree took 220 ps of the cycle before the adder. The fix gives every lane its own copy of
``first``, ``last`` and the accumulate enable at the term stage, each ``always_ff`` marked
``keep`` because synthesis otherwise merges equal registers.

========================= ========== ==========
figure                    T1         T2
========================= ========== ==========
worst slack               -14.6 ps   +29.6 ps
total negative slack      -232.6 ps  0
worst loop slack          n/m        +134.5 ps
cells                     26,967     27,786
utilization (placed)      64.2%      64.3%
SLVT share (placed)       15.1%      19.4%
========================= ========== ==========

In T2 the loop path (``group[3].lane[2].mac.accumulator[12]`` to ``[13]``) arrives at 702.7 ps:
59 ps clock to output, the 40-bit adder to 485 ps, the saturation detect to 606 ps, a BUFx5
driving the select of 30 loads to 666 ps and the final select. The worst path of T2 starts at a
lane's own ``first_term`` and ends in the drain register (+29.6 ps).

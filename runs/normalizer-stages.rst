Arithmetic units: trial synthesis at the slow corner
====================================================

Before the first top synthesis, the arithmetic units were synthesized alone with the slow LVT and
SLVT libraries and timed in OpenSTA between registers, with no wires. Such a check leaves out
placement and wire delay, so a unit must show a clear margin.

================================ ========================== ============
unit                             structure                  worst slack
================================ ========================== ============
akepa_normalize, two stages      shift, round and range     -282.6 ps
akepa_normalize, three stages    shift, then round          +32.9 ps
akepa_preload_convert            multiply, align and negate -7.2 ps
akepa_bf16_scale, one stage      multiply and round         -219.2 ps
================================ ========================== ============

The normalizer went to three stages at once, and the drain normalizer's pipeline with it. The
other two were left for the first top placement (P1), where they failed by more and were taken up
with the rest of the top's paths.

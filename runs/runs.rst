Akepa-LAB runs
==============

Every run of the physical flow that decided something, in order. Slack is setup at the slow
corner (SS, 0.63 V, 100 C) with 5% derates and 27 ps uncertainty, functional constraints
(``scan_en`` and ``test_mode`` at 0), ideal clocks and placement parasitics unless the stage says
otherwise. Hold, overflow and DRC are not measured before the clock tree and routing, and are
marked n/m. Cell counts leave out taps and fill.

===== ========== ======================= ========== ============ ====== ======== ===== ======== ============ ==============================
run   level      stage reached           WNS (ps)   TNS (ps)     hold   overflow DRC   cells    cell area    record
===== ========== ======================= ========== ============ ====== ======== ===== ======== ============ ==============================
T1    akepa_tile detailed placement      -14.6      -232.6       n/m    n/m      n/m   26,967   3,873 um2    ``tile-loop-select.rst``
T2    akepa_tile detailed placement      +29.6      0            n/m    n/m      n/m   27,786   3,967 um2    ``tile-loop-select.rst``
T3    akepa_tile clock tree, stopped     n/m        n/m          -66.4  n/m      n/m   n/m      n/m          ``tile-cts-scan-hold.rst``
T4    akepa_tile detailed placement      as T2      as T2        n/m    n/m      n/m   27,786   3,967 um2    ``tile-from-clean.rst``
P1    akepa      detailed placement      -693.7     -275,907     n/m    n/m      n/m   72,406   92,080 um2   ``top-first-placement.rst``
R1    akepa      resized placement       n/m        n/m          n/m    n/m      n/m   n/m      n/m          ``top-pipelined-ends.rst``
P2    akepa      detailed placement      -375.4     -47,334      n/m    n/m      n/m   69,320   91,361 um2   ``top-pipelined-ends.rst``
T5    akepa_tile global route, stopped   -26.0 (1)  n/m          -56.3  2,311    n/m   n/m      n/m          ``tile-clock-tree-and-route.rst``
T6    akepa_tile global route, stopped   +0.6 (1)   0            +5.1   79       n/m   n/m      n/m          ``tile-clock-tree-and-route.rst``
T7    akepa_tile GDS, sign-off run       +2.7 (2)   0            +2.4   0        0     32,002   4,460 um2    ``tile-clock-tree-and-route.rst``
T8    akepa_tile GDS, ECO, SIGNOFF PASS  +5.2 (2)   0            +2.2   0        0     32,584   4,504 um2    ``tile-clock-tree-and-route.rst``
P3    akepa      detailed placement      -162.9     -162.9       n/m    n/m      n/m   61,162   90,350 um2   ``top-rtl-timing.rst``
P4    akepa      detailed placement      -449.3     -15,005.6    n/m    n/m      n/m   61,341   90,387 um2   ``top-first-route.rst``
P5    akepa      global route, stopped   -319.4 (1) -4,948 (1)   +5.0   3,194    n/m   61,098   90,335 um2   ``top-first-route.rst``
P6    akepa      clock tree, stopped     -533.5 (1) -10,098 (1)  -134.2 n/m      n/m   60,892   90,313 um2   ``top-first-route.rst``
P7    akepa      clock tree, stopped     -350.8 (3) n/m          n/m    n/m      n/m   n/m      n/m          ``top-clock-tree.rst``
P8    akepa      detailed placement      -99.2      -423.1       n/m    n/m      n/m   60,749   90,295 um2   ``top-clock-tree.rst``
P8    akepa      clock tree              -25.1 (1)  -303.0 (1)   -25.1  n/m      n/m   n/m      n/m          ``top-clock-tree.rst``
P8b   akepa      clock tree              -42.4 (1)  -62.8 (1)    -49.2  n/m      n/m   n/m      n/m          ``top-clock-tree.rst``
P8b   akepa      global route, stopped   -120.1 (4) -1,059 (4)   n/m    0        n/m   n/m      n/m          ``top-clock-tree.rst``
P8    akepa      global route, stopped   -113.4 (4) -1,023.5 (4) -133.4 0        n/m   n/m      n/m          ``top-clock-tree.rst``
P8    akepa      global route, again     -335.7 (4) n/m          -99.8  0        n/m   n/m      n/m          ``top-clock-tree.rst``
P8    akepa      detailed route          n/m        n/m          n/m    0        0     n/m      n/m          ``top-clock-tree.rst``
P8    akepa      GDS, sign-off run       -331.2 (2) -187,500 (2) -106.3 0        0     n/m      11,371 um2   ``top-clock-tree.rst``
P9w   akepa      detailed placement      -195.3     -2,564.3     n/m    n/m      n/m   60,718   90,304 um2   ``top-clock-tree.rst``
P9w   akepa      clock tree              -29.5 (1)  -524.1 (1)   -51.3  n/m      n/m   n/m      n/m          ``top-clock-tree.rst``
P9w   akepa      global route            -303.1 (4) n/m          -159.6 0        n/m   n/m      n/m          ``top-clock-tree.rst``
P10   akepa      detailed placement      -26.1      -26.1        n/m    n/m      n/m   60,561   90,274 um2   ``top-names-size-grid-grt.rst``
P10   akepa      clock tree              -64.0 (1)  -172.7 (1)   -47.4  n/m      n/m   n/m      n/m          ``top-names-size-grid-grt.rst``
P10   akepa      global route, failed    n/m        n/m          n/m    200      n/m   n/m      n/m          ``top-names-size-grid-grt.rst``
P10   akepa      global route, stopped   -428.7 (4) -321,425 (4) -124.4 0        n/m   n/m      n/m          ``top-names-size-grid-grt.rst``
P11   akepa      detailed placement      -56.1      -237.9       n/m    n/m      n/m   54,661   89,939 um2   ``top-names-size-grid-grt.rst``
P11   akepa      clock tree              -70.8 (1)  -248.6 (1)   -71.8  n/m      n/m   n/m      n/m          ``top-names-size-grid-grt.rst``
P11   akepa      global route, 4 stopped n/m        n/m          n/m    0        n/m   n/m      n/m          ``top-names-size-grid-grt.rst``
P11   akepa      global route            -28.9 (4)  -107.0 (4)   -15.5  0        n/m   n/m      n/m          ``top-names-size-grid-grt.rst``
P11   akepa      detailed route          n/m        n/m          n/m    0        0     n/m      n/m          ``top-names-size-grid-grt.rst``
P11   akepa      GDS, sign-off run       -104.2 (2) -14,160 (2)  -39.0  0        0     n/m      11,125 um2   ``top-p11-signoff-long-wires.rst``
P12   akepa      global route, 3 stopped -114.8 (5) n/m          n/m    102, 0   n/m   n/m      n/m          ``top-p11-signoff-long-wires.rst``
P13   akepa      global route            -65.2 (4)  -1,006.9 (4) -18.3  0        n/m   n/m      n/m          ``top-p11-signoff-long-wires.rst``
P13   akepa      GDS, ECO, sign-off run  -88.1 (2)  -7,155 (2)   -31.4  0        0     71,895   12,169 um2   ``top-p11-signoff-long-wires.rst``
P14   akepa      global route            -0.3 (4)   -0.3 (4)     -18.3  0        n/m   n/m      n/m          ``top-p11-signoff-long-wires.rst``
P14   akepa      detailed route, stopped n/m        n/m          n/m    0        n/m   n/m      n/m          ``top-p15-clock-gates.rst``
P15   akepa      global route            -4.0 (4)   -8.5 (4)     -11.1  0        n/m   n/m      n/m          ``top-p15-clock-gates.rst``
P15   akepa      GDS, ECO, sign-off run  -43.8 (2)  -4,015 (2)   -21.3  0        0     72,952   12,275 um2   ``top-p15-clock-gates.rst``
P16   akepa      detailed placement      -48.3      -72.2        n/m    n/m      n/m   54,669   89,944 um2   ``top-p15-clock-gates.rst``
P16   akepa      global route, stopped   n/m        n/m          n/m    0        n/m   n/m      n/m          ``top-p15-clock-gates.rst``
P17   akepa      global route            -3.8 (4)   -6.7 (4)     -8.7   0        n/m   n/m      n/m          ``top-p15-clock-gates.rst``
P15e  akepa      repair, GDS, sign-off   +5.3 (2)   0 (2)        -19.8  0        0     73,506   12,335 um2   ``top-p15e-routed-repair.rst``
P15f  akepa      repair, route stopped   +5.3 (6)   n/m          +5.0   0        n/m   n/m      n/m          ``top-p15e-routed-repair.rst``
T9    akepa_tile GDS, ECO, SIGNOFF PASS  +5.6 (2)   0            +2.0   0        0     n/m      4,453 um2    ``revised-floorplan.rst``
Q1    akepa      detailed placement      -94.0      -733.2       n/m    n/m      n/m   61,595   10,085 um2   ``revised-floorplan.rst``
Q1    akepa      clock tree              -74.3 (1)  -421.9 (1)   -147.7 n/m      n/m   n/m      n/m          ``revised-floorplan.rst``
Q1    akepa      global route, stopped   n/m        n/m          n/m    n/m      n/m   n/m      n/m          ``revised-floorplan.rst``
Q2    akepa      detailed placement      -280.6     -4,791.8     n/m    n/m      n/m   61,603   n/m          ``revised-floorplan.rst``
Q3    akepa      detailed placement      -90.5      -118.3       n/m    n/m      n/m   61,508   10,079 um2   ``revised-floorplan.rst``
Q3    akepa      clock tree              -99.6 (1)  -526.4 (1)   -155.7 n/m      n/m   n/m      n/m          ``revised-floorplan.rst``
Q3    akepa      global route            -30.4 (4)  -714.8 (4)   -66.5  0        n/m   n/m      n/m          ``revised-floorplan.rst``
Q4    akepa      clock tree              +5.4 (1)   0 (1)        -61.4  n/m      n/m   n/m      n/m          ``revised-floorplan.rst``
Q4    akepa      global route            +9.9 (4)   0 (4)        -136.2 0        n/m   n/m      n/m          ``revised-floorplan.rst``
Q5    akepa      clock tree              -27.5 (1)  -58.3 (1)    -16.1  n/m      n/m   n/m      n/m          ``revised-floorplan.rst``
Q5    akepa      global route            +12.2 (4)  0 (4)        -25.3  0        n/m   n/m      n/m          ``revised-floorplan.rst``
Q5    akepa      hold cells, probe       +12.2 (4)  0 (4)        -18.6  0        n/m   n/m      n/m          ``top-q5-route.rst``
Q5    akepa      detailed route          -78.8 (2)  -892 (2)     -40.2  0        0     n/m      n/m          ``top-q5-route.rst``
Q5    akepa      routed repair           +5.0 (6)   n/m          -6.8   n/m      n/m   n/m      n/m          ``top-q5-route.rst``
Q5    akepa      repair route, stopped   n/m        n/m          n/m    n/m      n/m   n/m      n/m          ``top-q5-route.rst``
Q6    akepa      global route            +12.1 (4)  0 (4)        -18.6  0        n/m   n/m      n/m          ``top-q5-route.rst``
Q5x   akepa      repair route, stopped   n/m        n/m          n/m    n/m      n/m   n/m      n/m          ``top-q6-route.rst``
Q6    akepa      detailed route          -71.4 (7)  n/m          -48.5  0        0     n/m      n/m          ``top-q6-route.rst``
Q6    akepa      routed repair           +5.1 (6)   n/m          +4.8   n/m      n/m   n/m      n/m          ``top-q6-route.rst``
Q6    akepa      repair route, DRT-1231  n/m        n/m          n/m    n/m      1,783 n/m      n/m          ``top-q6-route.rst``
Q6    akepa      repair route, swaps     +5.1 (7)   n/m          -1.5   n/m      0     n/m      n/m          ``top-q6-route.rst``
Q6    akepa      GDS, sign-off (8)       -9.4 (2)   -14.3 (2)    -1.5   0        0     73,729   12,457 um2   ``top-q6-signoff-eco.rst``
Q7    akepa      ECO route, DRT-1231     n/m        n/m          n/m    n/m      918   n/m      n/m          ``top-q6-signoff-eco.rst``
Q7    akepa      ECO route, swaps        +5.1 (7)   n/m          +1.1   n/m      6     n/m      n/m          ``top-q6-signoff-eco.rst``
Q7    akepa      GDS, sign-off run       +3.6 (2)   0 (2)        +0.4   0        6     73,732   12,457 um2   ``top-q6-signoff-eco.rst``
Q8    akepa      ECO route, swaps        +5.4 (7)   n/m          +1.1   n/m      0     n/m      n/m          ``top-q8-signoff.rst``
Q8    akepa      GDS, SIGNOFF PASS       +4.5 (2)   0 (2)        +0.4   0        0     73,732   12,457 um2   ``top-q8-signoff.rst``
T9c   akepa_tile GDS, SIGNOFF PASS       +5.6 (2)   0 (2)        +2.0   0        0     n/m      4,453 um2    ``tile-t9-clean-rebuild.rst``
Q6c   akepa      global route            +12.1 (4)  0 (4)        -18.6  0        n/m   n/m      n/m          ``tile-t9-clean-rebuild.rst``
Q9    akepa      detailed route          n/m        n/m          n/m    0        0     n/m      n/m          ``top-q9-clean-rebuild.rst``
Q9    akepa      routed repair           +5.6 (6)   n/m          +5.0   n/m      n/m   n/m      n/m          ``top-q9-clean-rebuild.rst``
Q9    akepa      repair route, DRT-1231  n/m        n/m          n/m    n/m      n/m   n/m      n/m          ``top-q9-clean-rebuild.rst``
Q9    akepa      repair route, swaps     +5.8 (7)   n/m          -0.6   n/m      0     n/m      n/m          ``top-q9-clean-rebuild.rst``
Q9    akepa      GDS, SIGNOFF PASS       +6.1 (2)   0 (2)        +2.8   0        0     73,566   12,449 um2   ``top-q9-clean-rebuild.rst``
C1    akepa      clock tree              -3.2 (1)   -3.2 (1)     -16.7  n/m      n/m   n/m      n/m          ``top-clock-slew.rst``
C2    akepa      clock tree              -5.4 (1)   -5.4 (1)     -21.4  n/m      n/m   n/m      n/m          ``top-clock-slew.rst``
C3    akepa      clock tree              -5.4 (1)   -5.4 (1)     -21.6  n/m      n/m   n/m      n/m          ``top-clock-slew.rst``
C3    akepa      global route            +4.1 (4)   0 (4)        -6.4   0        n/m   n/m      n/m          ``top-clock-slew.rst``
C4    akepa      clock tree              -5.4 (1)   -5.4 (1)     -21.6  n/m      n/m   n/m      n/m          ``top-clock-slew.rst``
C5    akepa      clock tree              -5.4 (1)   -5.4 (1)     -24.7  n/m      n/m   n/m      n/m          ``top-clock-slew.rst``
C6    akepa      clock tree              -5.4 (1)   -5.4 (1)     -21.6  n/m      n/m   n/m      n/m          ``top-clock-slew.rst``
C6    akepa      global route            +2.4 (4)   0 (4)        -6.7   0        n/m   n/m      n/m          ``top-clock-slew.rst``
T10   akepa_tile GDS, SIGNOFF PASS       +5.6 (2)   0 (2)        +2.0   0        0     n/m      4,453 um2    ``top-q10-mended-rtl.rst``
Q10   akepa      detailed placement, DPL n/m        n/m          n/m    n/m      n/m   54,441   n/m          ``top-q10-mended-rtl.rst``
Q10   akepa      global route            n/m        n/m          n/m    0        n/m   n/m      n/m          ``top-q10-mended-rtl.rst``
Q10   akepa      detailed route          -109.2 (7) n/m          -49.2  0        0     n/m      n/m          ``top-q10-mended-rtl.rst``
Q10   akepa      routed repair           +1.5 (6)   n/m          -9.3   n/m      n/m   n/m      n/m          ``top-q10-mended-rtl.rst``
Q10   akepa      repair route, DRT-1231  n/m        n/m          n/m    n/m      n/m   n/m      n/m          ``top-q10-mended-rtl.rst``
Q10   akepa      repair route, swaps     -74.5 (7)  n/m          -44.9  n/m      0     n/m      n/m          ``top-q10-mended-rtl.rst``
Q10   akepa      electrical repair, stop n/m        n/m          n/m    n/m      n/m   n/m      n/m          ``top-q10-mended-rtl.rst``
Q10b  akepa      routed repair           -26.7 (6)  n/m          -20.9  n/m      n/m   n/m      n/m          ``top-q10-mended-rtl.rst``
Q10c  akepa      routed repair           -26.7 (6)  n/m          -20.9  n/m      n/m   n/m      n/m          ``top-q10-mended-rtl.rst``
Q10c  akepa      repair route, swaps     -22.6 (7)  n/m          -8.5   n/m      0     n/m      n/m          ``top-q10-mended-rtl.rst``
Q10d  akepa      clock swaps             -10.3 (7)  n/m          -6.0   n/m      n/m   n/m      n/m          ``top-q10d-clock-swaps.rst``
Q10d  akepa      electrical route        n/m        n/m          n/m    n/m      0     n/m      n/m          ``top-q10d-clock-swaps.rst``
Q10d  akepa      GDS, swaps              -2.3 (7)   -4.4 (7)     -2.6   n/m      0     n/m      n/m          ``top-q10d-clock-swaps.rst``
Q10d  akepa      GDS, SIGNOFF FAIL       -2.3 (2)   -4.8 (2)     -4.2   0        0     n/m      12,535 um2   ``top-q10d-clock-swaps.rst``
Q10e  akepa      electrical route        n/m        n/m          n/m    n/m      0     n/m      n/m          ``top-q10e-net-splits.rst``
Q10e  akepa      GDS, swaps              -1.9 (7)   n/m          -2.3   n/m      0     n/m      n/m          ``top-q10e-net-splits.rst``
Q10e  akepa      GDS, SIGNOFF FAIL       -2.1 (2)   -14.9 (2)    -4.6   0        0     n/m      12,537 um2   ``top-q10e-net-splits.rst``
Q10f  akepa      GDS, swaps              -1.9 (7)   n/m          -2.3   n/m      0     n/m      n/m          ``top-q10e-net-splits.rst``
Q10f  akepa      GDS, SIGNOFF FAIL       -2.1 (2)   -4.7 (2)     -4.6   0        0     n/m      12,537 um2   ``top-q10e-net-splits.rst``
T10c  akepa_tile GDS, SIGNOFF PASS       +5.6 (2)   0 (2)        +2.0   0        0     n/m      4,453 um2    ``top-q11-new-machine.rst``
Q11   akepa      global route            n/m        n/m          n/m    0        n/m   n/m      n/m          ``top-q11-new-machine.rst``
Q11   akepa      detailed route          n/m        n/m          n/m    0        0     n/m      n/m          ``top-q11-new-machine.rst``
Q11   akepa      routed repair           -24.5 (6)  n/m          -20.2  n/m      n/m   n/m      n/m          ``top-q11-new-machine.rst``
Q11   akepa      repair route, swaps     +2.0 (7)   n/m          -8.2   n/m      0     n/m      n/m          ``top-q11-new-machine.rst``
T10d  akepa_tile GDS, SIGNOFF PASS       +5.6 (2)   0 (2)        +2.0   0        0     n/m      4,453 um2    ``top-q12-port-registers.rst``
Q12a  akepa      clock tree, west ports  -62.1 (9)  n/m          -3.6   n/m      n/m   n/m      n/m          ``top-q12-port-registers.rst``
Q12b  akepa      clock tree, west ports  -89.0 (9)  n/m          +6.5   n/m      n/m   n/m      n/m          ``top-q12-port-registers.rst``
Q12   akepa      clock tree, west ports  -30.5 (9)  n/m          -31.1  n/m      n/m   n/m      n/m          ``top-q12-port-registers.rst``
Q12   akepa      global route            -0.1 (4)   -0.1 (4)     -0.4   0        n/m   n/m      n/m          ``top-q12-port-registers.rst``
Q12   akepa      global route, west      +0.5 (10)  n/m          -0.4   n/m      n/m   n/m      n/m          ``top-q12-port-registers.rst``
===== ========== ======================= ========== ============ ====== ======== ===== ======== ============ ==============================

(1) After the clock tree, with placement parasitics; T6 is the second tree of that run, at a
5 ps hold margin. (3) Before the tree, after the repair that followed P7's cell moves.
(4) With global-route parasitics; P8b and the first P8 route after the flow's setup repair (hold
at the start of its repair), the second P8 route with none, which is the one detailed-routed; P10
after the own repair's setup pass (hold during its hold pass, when it was stopped); P11, P13, P14, P15 and P17 after
the own repair and its incremental route (P11's four earlier attempts stopped in the repair).
(5) At the start of the repair after global routing, with global-route parasitics; P12's first
try overflowed, its other two were stopped in the hold repair. P9w is a study of a 1,080 um wide die, outside the committed floorplan. (2) Sign-off's own extraction, SS for setup and FF for hold; DRC is the
router's count, and sign-off's deck judged none of its markers (``tile-clock-tree-and-route.rst``).

(8) Hold is sign-off's worst, at SS; hold at FF was +0.6 ps.

(9) The west inputs alone, read outside the flow on the clock tree database with placement
parasitics and the port budgets after the tree; hold at FF.
(10) The same on the global route database with global-route parasitics.

(6) The routed repair's own reading, with the flow's extraction and the cells that it added read
without wire. (7) The flow's extraction of the routed database, before the routed repair or after the threshold swaps; hold at FF.

``signoff.csv`` holds the figures of the last whole sign-off run of each level, written by
``signoff run --record``. P8's cell area is sign-off's figure for the top's own cells.

P1's and P2's cell counts include the 18 macros and their areas the macros' area.
The trial synthesis of the arithmetic units, outside the flow, is recorded in
``normalizer-stages.rst``.

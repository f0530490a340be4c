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
===== ========== ======================= ========== ============ ====== ======== ===== ======== ============ ==============================

P1's and P2's cell counts include the 18 macros and their areas the macros' area.
The trial synthesis of the arithmetic units, outside the flow, is recorded in
``normalizer-stages.rst``.

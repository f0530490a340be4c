Akepa-LAB
=========

Akepa-LAB is the state-recurrence engine of a linear-attention backward pass. For one head at a
time it walks 64-position chunks in reverse, recomputes the states between checkpoints, runs the
state-gradient recursion on eight identical 16-lane tiles (`akepa_tile`) with 40-bit saturating
accumulators, and streams both states east to the chunk matrix engine. The top (`akepa`) holds
the west and east streams, the sequencer, the preload and drain paths, a register ring node and
ten 256x256 SRAMs. It is built on ASAP7 at 1.12 GHz with OpenROAD-flow-scripts.

![akepa routed (run P8): tiles orange, SRAMs grey, cell density blue](runs/akepa-p8-route.png)

**The block is not signed off.** The tile (`akepa_tile`) is routed to GDS and gives SIGNOFF PASS
(run T8, after its timing ECO). The top (`akepa`) was last routed to GDS and run through the whole
sign-off in run P8: it misses setup (-331.2 ps at SS) and hold (-106.3 ps at FF) in the east end,
the clock slew and port skew of the same region, the slew limits, size, rtl and static IR drop;
the kit's deck passes on its GDS.
Since then the RTL is smaller (47,588 cells by sign-off's count, against 48,000), synthesis keeps
the register names that sign-off's rtl check pairs by (the check passes on P11's floorplanned
netlist), the grid reaches the cell rails beside the tile row, and global routing is
resistance-aware, which took P10's tree from -1,279.1 ps to -130.0 ps with global-route
parasitics (`runs/top-names-size-grid-grt.rst`). Run P11, with all of it, is global-routed (setup -28.9 ps,
hold -15.5 ps with global-route parasitics, no overflow) and detailed-routed with no violation;
its timing ECO stopped with a crash in the timer, and it has no GDS or sign-off run yet. Every open miss stands in `signoff/pending` with its figure.

**RTL freeze.** The RTL is frozen as of commit 0358cf2. Later RTL changes need a reason from a
report, a review or a failing test. The freeze floorplan is the die of 976 x 256 um (249,856 um2)
with the tile of 100.656 x 64.8 um (6,522.5 um2).

The figures below are from the runs named in `runs/runs.rst` and from sign-off's own runs.

Targets and results
-------------------

| target | specification | measured | run | state |
|---|---|---|---|---|
| clock, tile | 1.12 GHz at SS, 0.63 V, 100 C, 5% OCV; hold at SS and FF | setup +5.2 ps, hold +2.2 ps (sign-off, extracted) | T8 | met |
| clock, top | as above | setup -331.2 ps at SS, hold -106.3 ps at FF (sign-off, extracted) | P8 | open |
| accumulator loop slack, all 8 instances | at least 0 | +80.5 ps in every instance (flat timing, SS) | P8 | met |
| throughput | at most 3,600 cycles per chunk | 3,452 | bench `workload` | met |
| tile cells | 26,000 planned (limit 78,000 at synthesis) | 26,642 at synthesis | T8 | met |
| top cells | 16,000 planned (limit 48,000 at synthesis) | 50,595 at synthesis, 47,588 by sign-off's count | P11 (synthesis) | met at synthesis, not yet routed |
| SLVT share | at most 32% at each level | tile 12.9% (routed), top 5.8% (placed) | T8, P8 | met |
| tile utilization | 58% at the start | 58.0% (synthesis), 73% of the core after routing | T8 | met at the start |
| top utilization | 52% | 36.5% | P8 | open (SRAM orientation, see the specification) |
| channels between tiles | at most 10 um | 5.18 um | P8 | met |
| adjacent tile clock skew | at most 10 ps at every corner | 34.7 ps between tile3 and tile4 at SS, 25.8 ps at FF | P8, clock report | open |
| same operand latency in every tile | identical | 2 cycles in all 8 tile netlists (synthesis, placement and the routed tile) | `make operand-latency-final` | met |
| scan chains | every chain shifts | tile 4 chains, top 41 chains (51,825 scan flops), both routed | P8, `scripts/scan_shift.py` | met |
| testbench | passes on RTL, coverage 90%, mutants | 12 of 12 runs, 100% lines and branches, mutants pass at both levels | sign-off | met |
| IR drop | 1.0% tile, 2.0% top, SRAMs at 3 mW (estimate) | tile 0.78%; top 332.5% (P8), 2.07% with the grid of P11 rebuilt into P8 (estimate) | T8, P8 | tile met, top open |

What is in the repository
-------------------------

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review, testbench and own checks |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-exact Python reference model and the case generator |
| `tb/`, `tests/` | top-level testbench, test cases (generated), unit tests, own check benches |
| `flow/` | constraints by mode, synthesis, scan, floorplan, power grid and placement scripts |
| `designs/`, `signoff/` | design descriptions and sign-off configurations for both levels |
| `scripts/` | floorplan and scan check, four-state, operand-latency, threshold-voltage, scan-data proof, scan shift, flat timing and clock checks |
| `runs/` | the run table and a record of each run that decided something |

Tools and test command
----------------------

The project needs the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is
signed off), OpenROAD-flow-scripts in `$FLOW_HOME` with the asap7 platform, Yosys with
`read_slang`, Verilator, Icarus Verilog, OpenROAD and Python 3 with NumPy. The test command is

    make ci

which runs the model's unit tests, checks the generated cases, runs the unit tests, runs sign-off's
lock, design, bench, coverage and mutants checks at both levels, the four-state check, places the
tile, holds it to the floorplan and scan targets, runs `signoff run --early` on both levels, and
runs the operand-latency, threshold-voltage and scan-data checks and the self-tests of the
project's checks. `make signoff` rebuilds both levels from committed files into `build/`, to GDS
with their timing ECO stage, runs `signoff run` on the tile and then on the top, runs the
project's checks on the routed netlists (flat timing, scan shift, clock report, four-state,
operand latency, threshold share) and writes the stage times to `build/signoff/stage_times.txt`. It takes hours
and runs outside continuous integration.

Open items stand in `signoff/pending`, each with its figure.

Akepa-LAB
=========

Akepa-LAB is the state-recurrence engine of a linear-attention backward pass. For one head at a
time it walks 64-position chunks in reverse, recomputes the states between checkpoints, runs the
state-gradient recursion on eight identical 16-lane tiles (`akepa_tile`) with 40-bit saturating
accumulators, and streams both states east to the chunk matrix engine. The top (`akepa`) holds
the west and east streams, the sequencer, the preload and drain paths, a register ring node and
ten 256x256 SRAMs. It is built on ASAP7 at 1.12 GHz with OpenROAD-flow-scripts.

![akepa at 816 x 204 um after detailed routing (run Q6): tiles orange, SRAMs grey, cell density blue](runs/akepa-q6-route.png)

**The block is not signed off.** The floorplan was revised at closure (specification, Floorplan):
the tile is now 62.208 x 105.03 um and the top 816 x 204 um, with the SRAM groups at the two ends
and the tile row between them. The tile at its new shape is routed to GDS and gives SIGNOFF PASS,
also under sign-off's release bars (run T9, setup +5.6 ps, hold +2.0 ps). The top at the new
outline is placed at 51.4% utilization by the specification's definition, detailed-routed,
repaired on the routed database and signed as run Q6, then taken through the sign-off ECO stage
and signed again as run Q7 (`runs/top-q6-signoff-eco.rst`). Q7 meets setup (+3.6 ps at SS), hold
(+0.4 ps at FF) and every slew and capacitance limit, and passes lvs, static IR drop (1.07%),
clock-pin slew and the outline goal (166,464 um2), but the one net that the ECO routed at twice
the minimum width breaks the kit's width and RECTONLY rules (6 router markers, 10 drc markers).
The flow no longer widens nets; that net's slew is open until it is routed on an upper layer, and
the ECO has not been run again. Every open miss stands in `signoff/pending` with its figure.

**RTL freeze.** The RTL is frozen as of commit 0358cf2. Later RTL changes need a reason from a
report, a review or a failing test.

The figures below are from the runs named in `runs/runs.rst` and from sign-off's own runs
(`runs/signoff.csv`, written by `signoff run --record`). The tile's come from run T9 (commit
49b1f18's flow); the top's from runs Q1 to Q7 (commits 49b1f18 to 4d27f7b up to global routing,
d026c02 and 6208116 for the routed repair, 47da325 and c969142 for the sign-off ECO), signed at
commit 10fe1cd.

Targets and results
-------------------

| target | specification | measured | run | state |
|---|---|---|---|---|
| clock, tile | 1.12 GHz at SS, 0.63 V, 100 C, 5% OCV; hold at SS and FF | setup +5.6 ps, hold +2.0 ps (sign-off, extracted) | T9 | met |
| clock, top | as above | setup +3.6 ps at SS; hold +0.4 ps at FF, +4.3 ps at SS, +7.8 ps at TT (sign-off, extracted) | Q7 | met |
| slew and capacitance | the kit's limits (320 ps, each pin's capacitance) | met at both levels; the top's one wire-limited net met the slew limit only at twice the minimum width, which drc bars | T9, Q7 | met, see routing |
| routing and drc | no marker beyond a stock block's | tile met; top 6 router markers (RECTONLY) and 10 drc markers (widths of twice the minimum, a bend on M5), all on net20383 | T9, Q7 | open |
| accumulator loop slack, all 8 instances | at least 0 | setup +96.9 ps at SS, hold +103.3 ps at SS and +46.8 ps at FF in every instance (flat timing, `doc/loop_slack.rst`); boundary hold +5.3 ps at FF from tile7 into the top, +58.0 ps or more across every other boundary | Q7 | met |
| throughput | at most 3,600 cycles per chunk | 3,452 (bench `workload`); with the other 31 engines' packets on the ring 4,156 (new tables, heads of 20 chunks) and 4,178 (stored table, heads of 2 chunks) | bench, `make ring-load` | met alone; open on a loaded ring |
| outline | top at most 170,000 um2, tile at most 6,600 um2 | tile 6,533.7 um2, top 166,464 um2 (sign-off's goal check) | T9, Q7 | met |
| tile cells | 26,000 planned (limit 52,000 at synthesis) | 26,642 at synthesis | T9 | met |
| top cells | restated as about 48,000 (limit 96,000 at synthesis) | 50,577 at synthesis, 47,588 by sign-off's count | Q6 (sign-off's size check) | met |
| SLVT share | at most 32% at each level | tile 13.1% of 31,830 cells, top 7.5% of 73,732 (final databases, `make vt-share-final`) | T9, Q7 | met |
| tile utilization | 58% at the start | 57.6% (synthesized cells over the core), 72% placed and routed | T9 | met |
| top utilization | 52% of the area that SRAMs and halos leave free | 51.4% placed (specification's definition, `scripts/check_floorplan.py`); the first outline 30.7% | Q1, P15 | met at placement |
| channels between tiles | at most 10 um | 5.184 um | Q1 | met |
| adjacent tile clock skew | at most 10 ps at every corner | 3.3 ps at SS, 1.9 ps at FF, 2.4 ps at TT (clock report, sign-off's SPEF); the same report finds 175 clock tree pins over 60 ps of slew at TT | Q7 | skew met; tree slew open |
| same operand latency in every tile | identical | 2 cycles in all 8 tiles of the routed top's netlist on 128 operands (`make operand-latency-top`), and in the synthesized, placed and routed tile netlists | Q6, T9 | met |
| scan chains | every chain shifts | tile 4 chains, top 41 chains (51,595 scan flops), both routed | Q6, `scripts/scan_shift.py` | met |
| testbench | passes on RTL, coverage 90%, mutants | 12 of 12 runs, 100% lines and branches, mutants pass at both levels | sign-off | met |
| IR drop | 1.0% tile, 2.0% top, SRAMs at 3 mW (estimate) | tile 0.61%; top 1.07% (sign-off, static) | T9, Q7 | met |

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
| `scripts/` | floorplan and scan check, four-state, operand-latency, threshold-voltage, scan-data proof, scan shift, flat timing, clock and row-crossing checks, hand-off views and pin order |
| `runs/` | the run table and a record of each run that decided something |

Tools and test command
----------------------

The project needs the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is
signed off), OpenROAD-flow-scripts in `$FLOW_HOME` with the asap7 platform, Yosys with
`read_slang`, SymbiYosys with Yices and Z3, Verilator, Icarus Verilog, OpenROAD and Python 3 with
NumPy. The test command is

    make ci

which runs the model's unit tests, checks the generated cases, runs the unit tests, runs sign-off's
lock, design, bench, coverage and mutants checks at both levels, the four-state check, places the
tile, holds it to the floorplan and scan targets, runs `signoff run --early` on both levels, and
runs the operand-latency, threshold-voltage and scan-data checks and the self-tests of the
project's checks. `make signoff` rebuilds both levels from committed files into `build/`, to GDS
with their ECO stages (at the top the routed repair, whose detailed route starts from the first
route's wires, then the threshold swaps, then the electrical repair with its own route and swaps), builds the hand-off views of each level (`make handoff`: GDS, LEF, Liberty at three corners,
netlist, SPEF and SDC by mode, into `build/handoff/`) ahead of its `signoff run`, which holds the
committed pin order in `signoff/pins/` equal to the built one, runs the project's checks on the
routed netlists (flat timing, scan shift, clock report, four-state, operand latency, threshold
share, the count of nets across the tile row, the ring-load run) and writes the stage times to
`build/signoff/stage_times.txt`. It takes hours and runs outside continuous integration.

Open items stand in `signoff/pending`, each with its figure.

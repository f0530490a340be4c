Akepa-LAB
=========

Akepa-LAB is the state-recurrence engine of a linear-attention backward pass. For one head at a
time it walks 64-position chunks in reverse, recomputes the states between checkpoints, runs the
state-gradient recursion on eight identical 16-lane tiles (`akepa_tile`) with 40-bit saturating
accumulators, and streams both states east to the chunk matrix engine. The top (`akepa`) holds
the west and east streams, the sequencer, the preload and drain paths, a register ring node and
ten 256x256 SRAMs. It is built on ASAP7 at 1.12 GHz with OpenROAD-flow-scripts.

![akepa at 816 x 204 um, final database of run Q8: tiles orange, SRAMs grey, cell density blue](runs/akepa-q8-route.png)

**Status.** The floorplan was revised at closure (specification, Floorplan): the tile is
62.208 x 105.03 um and the top 816 x 204 um, with the SRAM groups at the two ends and the tile row
between them. The tile of the current RTL gives SIGNOFF PASS (runs T10c at commit bac342e and
T10d at commit a89482a, setup +5.6 ps, hold +2.0 ps, the figures of run T9).

The last top that gives SIGNOFF PASS is of the RTL before commit 35501be, which mends a ring write
carried out after a core reset and a west stream that hung at the last beat of a head. That top is
run Q8, released at commit 202a887 and recorded by `signoff run --record` at commit 5bf903d, and
its figures are those in the table below; run Q9, rebuilt by the flow of commit bea2d5d, also
passes. No top of the mended RTL is signed off. The last one finished, run Q10f (the flow of commit
4e58b36), passes every check of the top's sign-off but slack: setup -2.1 ps at SS on 5 endpoints and
hold -4.6 ps at FF on 39, all of them west stream inputs. There setup at SS and hold at FF fall on one
window, because sign-off gives the port budgets' reference pin and the capturing register no
common-path credit. The west stream now takes `w_valid` and every `w_data` bit into registers of
their own, and the top's hold repairs pad with SLVT cells only. Run Q12 (commit ff87d07) builds that design from an empty build folder
(`runs/top-q12-port-registers.rst`) and has no sign-off yet. After global routing the flow read
setup -0.1 ps and hold -0.4 ps, and the west inputs +0.5 ps and -0.4 ps; its detailed route was
running when this was written. The west inputs stay the top's tightest paths: where the port
registers' clock sits against the port budgets' reference pin, a data path from a west pin may
cost at most 2.24 ps at SS for each ps at FF on Q12's tree, and the kit's padding cells cost 2.06
to 2.99. Open items stand in `signoff/pending`, each with its figure.

**RTL freeze.** The RTL is frozen as of commit 0358cf2. Later RTL changes need a reason from a
report, a review or a failing test; commit 35501be mends two faults that testbench runs show, and commits c58cdc5, 025d508 and ff87d07
give the west inputs registers of their own for their timing (`runs/top-q12-port-registers.rst`).

The figures below are from the runs named in `runs/runs.rst` and from sign-off's own runs
(`runs/signoff.csv`, written by `signoff run --record`). The tile's come from run T9 (commit
49b1f18's flow); the top's from runs Q1 to Q8 (commits 49b1f18 to 4d27f7b up to global routing,
d026c02 and 6208116 for the routed repair, c1bf2cb for the sign-off ECO), recorded by sign-off
at commit c1bf2cb, released at commit 202a887 and recorded again, with SIGNOFF PASS, at commit
5bf903d. The project's checks on the routed netlists
ran on Q8 with the SPEF of sign-off's run at commit c1bf2cb.

Targets and results
-------------------

| target | specification | measured | run | state |
|---|---|---|---|---|
| clock, tile | 1.12 GHz at SS, 0.63 V, 100 C, 5% OCV; hold at SS and FF | setup +5.6 ps, hold +2.0 ps (sign-off, extracted) | T9 | met |
| clock, top | as above | setup +4.5 ps at SS; hold +0.36 ps at FF, +5.3 ps at SS, +7.3 ps at TT (sign-off, extracted; estimates on the paths to and from the SRAMs, timed with their typical view derated by 10%) | Q8 | met |
| slew and capacitance | the kit's limits (320 ps, each pin's capacitance) | met at both levels; the top's worst pin 315.9 ps at SS, its one wire-limited net routed on M7 | T9, Q8 | met |
| routing and drc | no marker beyond a stock block's | met at both levels (Q7 had 6 router and 10 drc markers on a net routed at twice the minimum width) | T9, Q8 | met |
| accumulator loop slack, all 8 instances | at least 0 | setup +96.9 ps at SS, hold +103.3 ps at SS and +46.8 ps at FF in every instance (flat timing, `doc/loop_slack.rst`); boundary hold +5.3 ps at FF from tile7 into the top, +58.2 ps or more across every other boundary | Q8 | met |
| throughput | at most 3,600 cycles per chunk | 3,452 (bench `workload`); with the other 31 engines' packets on the ring 4,156 (new tables, heads of 20 chunks) and 4,178 (stored table, heads of 2 chunks) | bench, `make ring-load` | met alone; open on a loaded ring |
| outline | top at most 170,000 um2, tile at most 6,600 um2 | tile 6,533.7 um2, top 166,464 um2 (sign-off's goal check) | T9, Q8 | met |
| tile cells | 26,000 planned (limit 52,000 at synthesis) | 26,642 at synthesis | T9 | met |
| top cells | restated as about 48,000 (limit 96,000 at synthesis) | 50,577 at synthesis, 47,588 by sign-off's count | Q8 (sign-off's size check) | met |
| SLVT share | at most 32% at each level | tile 13.1% of 31,830 cells, top 7.5% of 73,732 (final databases, `make vt-share-final`) | T9, Q8 | met |
| tile utilization | 58% at the start | 57.6% (synthesized cells over the core), 72% placed and routed | T9 | met |
| top utilization | 52% of the area that SRAMs and halos leave free | 51.4% placed (specification's definition, `scripts/check_floorplan.py`); the first outline 30.7% | Q1, P15 | met at placement |
| channels between tiles | at most 10 um | 5.184 um | Q1 | met |
| adjacent tile clock skew | at most 10 ps at every corner | 2.2 ps at SS, 1.0 ps at FF, 1.4 ps at TT (clock report, sign-off's SPEF); the same report finds 175 clock tree pins over 60 ps of slew at TT | Q8 | skew met; tree slew open |
| same operand latency in every tile | identical | 2 cycles in all 8 tiles of the routed top's netlist on 128 operands (`make operand-latency-top`), and in the synthesized, placed and routed tile netlists | Q8, T9 | met |
| scan chains | every chain shifts | tile 4 chains, top 41 chains (51,595 scan flops), both routed | Q8, `scripts/scan_shift.py` | met |
| testbench | passes on RTL, coverage 90%, mutants | 12 of 12 runs, 100% lines and branches, mutants pass at both levels | sign-off | met |
| IR drop | 1.0% tile, 2.0% top, SRAMs at 3 mW (estimate) | tile 0.61%; top 1.07% (sign-off, static) | T9, Q8 | met |

What is in the repository
-------------------------

| folder | contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review, testbench, own checks and release notes |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-exact Python reference model and the case generator |
| `tb/`, `tests/` | top-level testbench, test cases (generated), unit tests, own check benches |
| `flow/` | constraints by mode, synthesis, scan, floorplan, power grid and placement scripts |
| `designs/`, `signoff/` | design descriptions and sign-off configurations for both levels |
| `scripts/` | floorplan and scan check, four-state, operand-latency, threshold-voltage, scan-data proof, scan shift, flat timing, clock and row-crossing checks, hand-off views and pin order, the build's input dates and ECO step runner |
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

A fresh checkout dates every file anew. As the Makefile is read, `scripts/input_dates.py` gives
each file of the checkout whose content the build folder has already seen the date that it had then
(`build/input_dates.json`), so a stage runs again only where the content of its inputs changed.
Each ORFS stage also runs again where its first result is older than the level's `config.mk` or a
hook script that it reads. The ECO steps after the detailed route, which the flow's own rules do not
date, run through `scripts/step.py`: a step is kept where its marker holds the same command and is
newer than the step before it and its scripts, and a step that runs again starts from the databases
that the step before it saved. `make signoff` on a build folder that a stopped run left therefore
goes on from the step that stopped. The top's ECO settings are in `flow/akepa/eco.mk`, so a change
there runs the ECO steps again and not the whole top.

Open items stand in `signoff/pending`, each with its figure.

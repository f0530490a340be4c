Akepa-LAB
=========

Akepa-LAB is the state-recurrence engine of a linear-attention backward pass. For one head at a
time it walks 64-position chunks in reverse, recomputes the states between checkpoints, runs the
state-gradient recursion on eight identical 16-lane tiles (`akepa_tile`) with 40-bit saturating
accumulators, and streams both states east to the chunk matrix engine. The top (`akepa`) holds
the west and east streams, the sequencer, the preload and drain paths, a register ring node and
ten 256x256 SRAMs. It is built on ASAP7 at 1.12 GHz with OpenROAD-flow-scripts.

![akepa after placement (run P2): tiles orange, SRAMs grey, cell density blue](runs/akepa-p2-place.png)

**The block is not signed off.** Both levels are placed; no clock tree, routing, GDS or full
sign-off run exists yet, and every check that needs them stands in `signoff/pending`. The
figures below are from the runs named in `runs/runs.rst`, and from sign-off's function groups
(lock, design, bench, coverage, mutants), which pass at both levels.

Targets and results
-------------------

| target | specification | measured | run | state |
|---|---|---|---|---|
| clock | 1.12 GHz at SS, 0.63 V, 100 C, 5% OCV | tile +29.6 ps, top -375.4 ps (placement, ideal clocks) | T2, P2 | tile met at placement, top open |
| accumulator loop slack, all 8 instances | at least 0 | +134.5 ps in the tile alone | T2 | flat timing not run |
| throughput | at most 3,600 cycles per chunk | 3,452 | bench `workload` | met |
| tile cells | 26,000 planned (limit 78,000 at synthesis) | 27,056 at synthesis | T2 | met |
| top cells | 16,000 planned (limit 48,000 at synthesis) | 63,361 at synthesis | P2 | open |
| SLVT share | at most 32% at each level | tile 19.4%, top 5.4% (placed) | T2, P2 | met |
| tile utilization | 58% at the start | 58.0% (synthesis), 64.3% placed | T2 | met |
| top utilization | 52% | 37% | P2 | open (SRAM orientation, see the specification) |
| channels between tiles | at most 10 um | 5.18 um | P2 | met |
| same operand latency in every tile | identical | 2 cycles in all 8 tile netlists (synthesis and placement) | `make operand-latency` | met |
| testbench | passes on RTL, coverage 90%, mutants 85% / 70% | 12 of 12 runs, 100% lines and branches; mutants 28 of 30 and 19 of 20 (top), 30 of 30 and 19 of 20 (tile) | signoff function groups | met |
| IR drop | 1.0% tile, 2.0% top | not run | | open |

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
| `scripts/` | floorplan and scan check, four-state, operand-latency and threshold-voltage checks |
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
runs the operand-latency and threshold-voltage checks. `make place-tile`, `make place-top` and the
stage targets in the `Makefile` rebuild the layouts from committed files into `build/`.

Open items stand in `signoff/pending`, each with its figure.

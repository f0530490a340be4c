Akepa-LAB project checks
========================

Three short checks cover targets that sign-off does not measure: known outputs after a
minimum-length reset, equal operand latency in every tile of a gate-level netlist, and the share
of SLVT cells. Each runs from the repository root, writes its products under ``build/checks/``,
and ends with one line that starts with ``PASS`` or ``FAIL``. The exit status is non-zero on a
miss and on anything that stops the check from running, such as a missing file or tool, a failed
compile, a time-out or a run that ends without a verdict.

The include line ``include scripts/checks.mk`` in the root Makefile gives the targets below.

========================= ===================================================================
target                    command
========================= ===================================================================
``four-state``            ``scripts/four_state.sh rtl``
``four-state-netlist``    ``scripts/four_state.sh netlist``
``operand-latency``       ``scripts/operand_latency.sh synth``
``operand-latency-place`` ``scripts/operand_latency.sh place``
``vt-share``              ``python3 scripts/vt_share.py``
``checks-selftest``       the ``--selftest`` run of each check
========================= ===================================================================

Gate-level runs read the ASAP7 cell models from ``$FLOW_HOME/platforms/asap7/verilog/stdcell/``
at run time. The kit supplies RVT models only, so the scripts write copies with the ``_L`` and
``_SL`` suffixes into their build folders. Icarus reads these models. It reports
``sorry: ifnone with an edge-sensitive path is not supported`` for ``DFFASRHQNx1``, which the
netlists do not use, and ignores every timing check, so the runs are zero-delay.

Four-state reset
----------------

``tests/four_state_tb.sv`` starts ``akepa`` with every register unknown and runs ``clk`` at
0.8928 ns and ``ring_clk`` at 20 ns. Both resets are asserted together from the start, in the
power-up order of the specification (Akepa-LAB specification, Resets): ``ring_rst_n`` is released
after four ``ring_clk`` cycles, its minimum length, and ``rst_n`` four ``clk`` cycles later. The inputs stay idle. ``w_valid``, ``e_ready``,
``ring_in_valid``, ``scan_en``, ``test_mode`` and ``scan_in`` are 0, and the data inputs are held
at 0.

The outputs are sampled at falling edges. The core outputs (``w_ready``, ``e_valid``, and
``e_data`` while ``e_valid`` is high) are checked from the seventh ``clk`` edge after ``rst_n`` rises, and the ring outputs
(``ring_out_valid`` and ``ring_out_data``) from the fourth ``ring_clk`` edge after ``ring_rst_n``
rises. The check fails if any of them is X or Z in a sampled cycle. The run lasts 600 core cycles
and at least 16 ring cycles after the ports have opened.

=================== ============================================================================
argument            effect
=================== ============================================================================
``rtl``             ``rtl/*.sv`` with ``tb/fakeram7_256x256.sv`` and
                    ``tb/cells/ICGx1_ASAP7_75t_R.sv``
``netlist``         the synthesized top and tile netlists (``1_2_yosys.v`` of each level) with
                    the kit cell models and ``tb/fakeram7_256x256.sv``
``+cycles=N``       checked core cycles, 600 by default
``+reset_cycles=N`` ``rst_n`` low for ``N`` cycles, 4 by default, for diagnosis only
``--selftest``      runs without asserting either reset, which must fail
=================== ============================================================================

The bench prints, for each output, the number of unknown cycles and the first of them.

Note that RTL simulation treats an unknown ``if`` condition as false, so the RTL run can pass
where the netlist run fails. The netlist run is the stronger of the two.

Operand latency
---------------

``tests/operand_latency_tb.sv`` chains eight instances of the gate-level tile, ``op_out`` to
``op_in`` and ``dr_out`` to ``dr_in`` as in the top, with ``scan_en`` and ``test_mode`` held at 0.
After a reset of eight cycles it drives four operand markers and four drain markers into tile 0,
five cycles apart.

- An operand marker is a valid cycle with distinct row, column, *first*, *last* and exponent
  fields. It is recognized at each tile edge with its row slots moved down one place per tile.
- A drain marker carries distinct values with the tag *request*, *result*, *request* and finally
  *arm*, which pass every unarmed tile unchanged.

The bench records the cycle in which each marker appears at each of the nine tile edges. The
check passes only if every tile delays every marker by exactly 2 cycles on both buses, which gives
16 cycles port to port (Akepa-LAB specification, Tile). An unknown valid bit or tag, or a valid
cycle that matches no marker, also fails the run.

=============== ===============================================================================
argument        netlist
=============== ===============================================================================
``synth``       ``build/flow/akepa_tile/results/asap7/akepa_tile/base/1_2_yosys.v``
``place``       written from ``3_place.odb`` of the tile by ``openroad`` (``write_verilog``),
                with the SDFH scan flops
``--selftest``  tile 3 takes a copy of the chosen netlist in which the output register of the
                operand valid bit (``valid_east``) is replaced by an inverter, which must fail
=============== ===============================================================================

Threshold flavors
-----------------

``scripts/vt_share.py`` counts the standard cells of each level by threshold flavor from the
cell name suffix (``_L`` LVT, ``_R`` RVT, ``_SL`` SLVT). Fillers, decaps and tap cells are left
out, and so are the macros (``fakeram7_256x256`` and ``akepa_tile`` in the top). A cell that is
neither an ASAP7 standard cell nor a known macro stops the check with a failure. A level fails if
SLVT is above 32% of its cells.

Without arguments the script reads the synthesized netlist and the placed database of both
levels. Other ``.v`` or ``.odb`` files can be named instead. A database is read through
``openroad -python``, which the script starts itself. ``--selftest`` writes two small netlists
to ``build/checks/vt_share/``, with 33 and 32 SLVT cells of 100. The first must fail and the
second must pass.
